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

# constraints as sign-off applies them
# The clocks and their uncertainty, the 5% early and late derates on cells and nets, the input drivers, the output
# loads and the port budgets are the SDC's, which sign-off reads unchanged. The SDC is read with clock_tree_built
# unset, so that every budget counts from its clock's edge until the reference registers below are set. With it
# set, at_mean_arrival (sign-off's sdc.tcl) would average the clock arrival over every register of the flat
# netlist, where sign-off times the channels by their Liberty views and counts the top's own registers only.
read_sdc $::env(SDC)

# analysis as in sign-off
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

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

# A clock tree's dummy load drives no net, so it has no parasitics to read and carries no path; it counts apart.
# Every other unannotated driver fails the check, a driver that reaches no load among them.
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

# top registers and their clock arrival
# The mean takes each of the top's own flip-flops and latches at its active edge, midway between the early and the
# late arrival. The channels' registers, the memories and any register whose output carries a clock (a clock gate or
# a divider) are left out, as sign-off leaves out macros and the tree's own cells.
set top [sta::top_instance]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[$instance parent] ne $top || [get_property [$instance liberty_cell] is_memory]} {
    continue
  }
  set active ""
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  if {$active eq ""} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set gate 1
    }
  }
  set clocks [get_property $pin clocks]
  if {$gate || [llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    puts "FAIL  flat timing $mode $corner: [get_full_name $pin] is reached by [llength $clocks] clocks"
    exit 1
  }
  set clock [get_property [lindex $clocks 0] name]
  set edge_time [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] [expr {$active eq "rise" ? 0 : 1}]]]
  set early [get_property $pin arrival_min_$active]
  set late [get_property $pin arrival_max_$active]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    puts "FAIL  flat timing $mode $corner: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend sinks $clock [list [get_full_name $pin] $active [expr {($early + $late) / 2 - $edge_time}]]
}

# reference register of each clock, the rising-edge register nearest the mean
set references {}
dict for {clock registers} $sinks {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [lindex $register 2]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set nearest ""
  foreach register [lsort -index 0 $registers] {
    lassign $register name active time
    if {$active ne "rise"} {
      continue
    }
    set offset [expr {abs($time - $mean)}]
    if {$nearest eq "" || $offset < $best} {
      set nearest $name
      set best $offset
    }
  }
  if {$nearest eq ""} {
    puts "FAIL  flat timing $mode $corner: no top register takes the rising edge of $clock"
    exit 1
  }
  dict set references $clock $nearest
  puts [format "note: flat timing %s %s: %s budgets count from %s, %.3f ns from the mean of %d top registers (%.3f ns)" \
    $mode $corner $clock $nearest $best [llength $registers] $mean]
}

# port budgets against the reference registers
# Each budget is read back from the timer and set again with its clock's reference register, which OpenSTA puts on
# the port's existing delay for that clock edge.
write_sdc -no_timestamp -digits 6 $reports/read.sdc
set budgets {}
set file [open $reports/read.sdc]
foreach line [split [read $file] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {[string match "* -reference_pin *" $line]} {
    puts "FAIL  flat timing $mode $corner: the SDC referred a budget to a register as it was read, with the clocks\
      already propagated (\"$line\")"
    exit 1
  }
  set flags ""
  set known [regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^{}]+)\}\]((?: -[a-z_]+)*) \[get_ports \{([^{}]+)\}\]$} \
    $line -> direction value clock flags port]
  foreach flag $flags {
    if {$flag ni {-clock_fall -rise -fall -min -max -add_delay}} {
      set known 0
    }
  }
  if {!$known} {
    puts "FAIL  flat timing $mode $corner: cannot read the budget \"$line\""
    exit 1
  }
  lappend budgets [list $direction $value $clock $flags $port]
}
close $file
set wanted 0
set plain {}
foreach budget $budgets {
  lassign $budget direction value clock flags port
  if {![dict exists $references $clock]} {
    dict set plain $clock 1
    continue
  }
  set_${direction}_delay $value -clock $clock {*}$flags -reference_pin [get_pins [dict get $references $clock]] \
    [get_ports $port]
  incr wanted
}
foreach clock [dict keys $plain] {
  puts "note: flat timing $mode $corner: no top register takes $clock, so its budgets count from the clock's edge"
}
write_sdc -no_timestamp -digits 6 $reports/timed.sdc
set file [open $reports/timed.sdc]
set written 0
set referenced 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr written
    if {[string match "* -reference_pin *" $line]} {
      incr referenced
    }
  }
}
close $file
if {$written != [llength $budgets] || $referenced != $wanted} {
  puts "FAIL  flat timing $mode $corner: $written budgets after referencing, $referenced of them against a register,\
    where the SDC set [llength $budgets] and $wanted have a top register"
  exit 1
}
if {![llength $budgets]} {
  puts "note: flat timing $mode $corner: the SDC sets no port budget"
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

  # every failing endpoint, worst first
  set misses 0
  set file [open $reports/$word.misses w]
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set end_slack [get_property $end slack]
    if {$end_slack < 0} {
      puts $file [format "%.3f %s %s" $end_slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
      incr misses
    }
  }
  close $file

  set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s  flat timing %s %s %s: worst slack %.3f ns (failing endpoints: %d, listed in %s/%s.misses)" \
    $status $mode $corner $word $slack $misses $reports $word]
}

if {$unannotated > 0 || $partial > 0} {
  puts "FAIL  flat timing $mode $corner: $unannotated drivers on nets without parasitics\
    ([lrange $loaded 0 4]) and $partial partly annotated (list in $reports/annotation.txt)"
  set failed 1
}
exit $failed
