# inputs
foreach name {MODE CORNER SDC TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF KIT REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  flat timing: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
foreach name {SDC TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  flat timing $mode $corner: $::env($name) does not exist"
    exit 1
  }
}
source $::env(KIT)/kit.tcl
if {![info exists kit_libs($corner)]} {
  puts "FAIL  flat timing: the kit set-up has no corner $corner"
  exit 1
}
file mkdir $reports

# both levels, the channel as its own netlist
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ddc_top

set channels [get_cells -quiet {u_channel0 u_channel1 u_channel2 u_channel3}]
if {[llength $channels] != 4} {
  puts "FAIL  flat timing $mode $corner: the top holds [llength $channels] of the channels u_channel0 to u_channel3"
  exit 1
}
foreach channel $channels {
  if {[get_property $channel ref_name] ne "ddc_channel" || [get_property $channel is_hierarchical] != 1} {
    puts "FAIL  flat timing $mode $corner: [get_full_name $channel] is not linked to the channel netlist"
    exit 1
  }
}

# parasitics, the channel's once for each copy
read_spef $::env(TOP_SPEF)
foreach channel {u_channel0 u_channel1 u_channel2 u_channel3} {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}

# The SDC propagates the clocks and refers the port budgets to the built tree only when clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# every driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL  flat timing $mode $corner: cannot read report_parasitic_annotation"
  exit 1
}
set annotation_file [open $reports/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

# A driver whose output joins no net, such as a clock tree's dummy load, has no parasitics to read and counts
# apart; every other unannotated driver fails the check.
set listed [regexp -inline -all -line {^ (\S+)$} [lindex [split [string map {"partially unannotated" "\x01"} $annotation] "\x01"] 0]]
set dangling 0
set loaded {}
foreach {line name} $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "FAIL  flat timing $mode $corner: cannot find the unannotated driver $name"
    exit 1
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
if {[llength $loaded] + $dangling != $unannotated} {
  puts "FAIL  flat timing $mode $corner: read [expr {[llength $loaded] + $dangling}] of $unannotated unannotated drivers"
  exit 1
}
set unannotated [llength $loaded]
if {$dangling > 0} {
  puts "note: flat timing $mode $corner: $dangling drivers join no net (dummy loads), left out of the annotation count"
}

# slack and paths
set failed 0
set sides {max min}
if {$corner eq "fast"} {
  set sides {min}
}
foreach side $sides {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/$word.rpt
  set paths [llength [find_timing_paths -path_delay $side -group_path_count 1]]
  if {$paths == 0} {
    puts "FAIL  flat timing $mode $corner $word: no path is timed"
    set failed 1
    continue
  }
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s  flat timing %s %s %s: worst slack %.3f ns (paths in %s/%s.rpt)" $status $mode $corner $word \
    $slack $reports $word]
}

if {$unannotated > 0 || $partial > 0} {
  puts "FAIL  flat timing $mode $corner: $unannotated drivers on nets without parasitics\
    ([lrange $loaded 0 4]) and $partial partly annotated (list in $reports/annotation.txt)"
  set failed 1
}
exit $failed
