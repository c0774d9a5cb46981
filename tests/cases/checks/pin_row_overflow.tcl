# Inputs for check_pin_row_overflow (flow/scripts/top.tcl) on the top's clock-tree database: REPORT names a
# congestion report. outside.rpt (an edge away from the channels' pin rows) and over_limit.rpt (11 edges over
# by one, limit 10) must fail; in_rows.rpt (4 edges in the north pin row) must pass. With REPORT naming no file,
# as the router leaves it when nothing overflows, LOG names a file of the router's output: total_two.log (a final congestion
# table with a total overflow of 2) and no LOG must fail, total_zero.log (the table of a route with none) must pass.
# The congestion tables are from the top's global route of commit d72c338, total_two.log edited by hand.
# run as: LEVEL=ddc_top BUILD=build/ddc_top KIT=build/kit SDC=flow/sdc/ddc_top_func.sdc ABSTRACT=... \
#   REPORT=tests/cases/checks/pin_row_overflow/outside.rpt openroad -no_init -exit tests/cases/checks/pin_row_overflow.tcl
set ::clock_tree_built 1
set input_db $::env(BUILD)/7_cts.odb
source flow/scripts/load.tcl
source flow/scripts/repair.tcl
source flow/scripts/top.tcl
# LOG stands for the router's printed output, which the flow captures
set output ""
if {[info exists ::env(LOG)] && $::env(LOG) ne ""} {
  set file [open $::env(LOG)]
  set output [read $file]
  close $file
}
check_pin_row_overflow $::env(REPORT) 10 $output
