# inputs
foreach name {LEVEL GLOBAL_ROUTE_ODB ROUTED_ODB SDC KIT REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  rc correlation: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set reports $::env(REPORTS)
set paths 500
set tolerance 0.05
foreach name {GLOBAL_ROUTE_ODB ROUTED_ODB SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  rc correlation $level: $::env($name) does not exist"
    exit 1
  }
}
source $::env(KIT)/kit.tcl
foreach path [list $kit_rcx_rules $::env(KIT)/rc_slow.tcl $::env(KIT)/layers_$level.tcl] {
  if {![file isfile $path]} {
    puts "FAIL  rc correlation $level: $path does not exist"
    exit 1
  }
}
file mkdir $reports

# Each estimate runs in a session of its own, with the slow corner alone, from the database of its stage.
proc session {name body} {
  global reports level
  set script $reports/$name.tcl
  set file [open $script w]
  puts $file $body
  close $file
  if {[catch {exec openroad -no_init -no_splash -threads 2 -exit -log $reports/$name.log $script > /dev/null 2>@1}]} {
    puts "FAIL  rc correlation $level: the $name session stopped, see $reports/$name.log"
    exit 1
  }
}

set common "
define_corners slow
foreach lib {$kit_libs(slow)} { read_liberty -corner slow \$lib }
"
set timing {
set ::clock_tree_built 1
read_sdc $::env(SDC)
}

# worst setup paths after global routing, with the flow's per-layer R and C
session global_route "$common
read_db $::env(GLOBAL_ROUTE_ODB)
source $::env(KIT)/rc_slow.tcl
source $::env(KIT)/layers_$level.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
$timing
set out \[open $reports/global_route.tsv w\]
foreach path \[find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack\] {
  set start \[get_full_name \[get_property \$path startpoint\]\]
  set end \[get_full_name \[get_property \$path endpoint\]\]
  puts \$out \"\$start\\t\$end\\t\[sta::time_sta_ui \[\$path data_arrival_time\]\]\"
}
close \$out
"

# the same paths after OpenRCX extraction of the routed database
session extracted "$common
read_db $::env(ROUTED_ODB)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $kit_rcx_rules
$timing
set in \[open $reports/global_route.tsv\]
set out \[open $reports/extracted.tsv w\]
foreach line \[split \[string trim \[read \$in\]\] \"\\n\"\] {
  lassign \[split \$line \"\\t\"\] start end arrival
  set from \[get_pins -quiet \$start\]
  if {\[llength \$from\] == 0} { set from \[get_ports -quiet \$start\] }
  set to \[get_pins -quiet \$end\]
  if {\[llength \$to\] == 0} { set to \[get_ports -quiet \$end\] }
  if {\[llength \$from\] == 0 || \[llength \$to\] == 0} {
    puts \$out \"\$start\\t\$end\\tmissing\"
    continue
  }
  set found \[find_timing_paths -from \$from -to \$to -path_delay max\]
  if {\[llength \$found\] == 0} {
    puts \$out \"\$start\\t\$end\\tmissing\"
    continue
  }
  puts \$out \"\$start\\t\$end\\t\[sta::time_sta_ui \[\[lindex \$found 0\] data_arrival_time\]\]\"
}
close \$in
close \$out
"

# compare path by path
set file [open $reports/global_route.tsv]
set estimated [split [string trim [read $file]] "\n"]
close $file
set file [open $reports/extracted.tsv]
set extracted [split [string trim [read $file]] "\n"]
close $file
if {[llength $estimated] < $paths} {
  puts "FAIL  rc correlation $level: only [llength $estimated] setup paths were found after global routing, $paths are needed"
  exit 1
}
set outside 0
set missing 0
set worst 0.0
set table [open $reports/correlation.tsv w]
puts $table "startpoint\tendpoint\tglobal route ns\textracted ns\terror"
foreach estimate $estimated extract $extracted {
  lassign [split $estimate "\t"] start end routed
  lassign [split $extract "\t"] - - final
  if {$final eq "missing" || $final eq ""} {
    incr missing
    puts $table "$start\t$end\t$routed\tmissing\t"
    continue
  }
  set error [expr {($routed - $final) / $final}]
  set worst [expr {abs($error) > abs($worst) ? $error : $worst}]
  if {abs($error) > $tolerance} {
    incr outside
  }
  puts $table [format "%s\t%s\t%.4f\t%.4f\t%+.2f%%" $start $end $routed $final [expr {100 * $error}]]
}
close $table
set status [expr {$outside || $missing ? "FAIL" : "PASS"}]
puts [format "%s  rc correlation %s: %d of %d paths outside %.0f%%, %d not found in the routed database, worst %+.2f%%\
  (table in %s/correlation.tsv)" $status $level $outside [llength $estimated] [expr {100 * $tolerance}] $missing \
  [expr {100 * $worst}] $reports]
exit [expr {$status eq "FAIL"}]
