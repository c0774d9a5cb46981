# inputs
foreach name {LEVEL ODB SDC KIT CORRELATION REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR rc trace: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set reports $::env(REPORTS)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.05}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set inputs [list $::env(ODB) $::env(SDC) $::env(KIT)/kit.tcl $::env(KIT)/rc_${level}_slow.tcl $::env(KIT)/layers_$level.tcl \
  $::env(KIT)/rcx.rules $::env(CORRELATION)]
if {$spef ne ""} {
  lappend inputs $spef
}
if {$level eq "ddc_top"} {
  if {![info exists ::env(ABSTRACT)] || $::env(ABSTRACT) eq ""} {
    puts "ERROR rc trace $level: ABSTRACT is not set, and the top cannot time through its channels without it"
    exit 1
  }
  lappend inputs $::env(ABSTRACT).lef $::env(ABSTRACT)_slow.lib
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "ERROR rc trace $level: $path does not exist"
    exit 1
  }
}

# misses of the check's table
set file [open $::env(CORRELATION)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set header "startpoint\tendpoint\testimate arrival ns\textracted arrival ns\testimate delay ns\textracted delay ns\tdelay error"
if {[lindex $lines 0] ne $header} {
  puts "ERROR rc trace $level: $::env(CORRELATION) does not start with the check's header"
  exit 1
}
set misses {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line "\t"]
  set error [lindex $fields 6]
  if {[lindex $fields 3] eq "missing"} {
    puts "ERROR rc trace $level: line $number of $::env(CORRELATION) has no path on the extraction: $line"
    exit 1
  }
  if {[llength $fields] != 7 || ![regexp {^[-+]?[0-9]+\.[0-9]+%$} $error]
      || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
    puts "ERROR rc trace $level: unparsed line $number of $::env(CORRELATION): $line"
    exit 1
  }
  if {abs([string trimright $error %]) > 100 * $tolerance} {
    lappend misses [lrange $fields 0 1] [lindex $fields 4] [lindex $fields 5]
  }
}
if {$number - 1 != 500} {
  puts "ERROR rc trace $level: [expr {$number - 1}] paths in $::env(CORRELATION), not 500"
  exit 1
}
file delete -force $reports
file mkdir $reports/paths
set file [open $reports/misses.tsv w]
foreach {pair delay final_delay} $misses {
  puts $file [join [concat $pair $delay $final_delay] "\t"]
}
close $file
puts "rc trace $level: [expr {[llength $misses] / 3}] of 500 paths outside [expr {100 * $tolerance}]% in $::env(CORRELATION)"

# The session repeats the check's load, extraction and global route, and times each missing path on both sides.
# The detailed routes are measured before they are taken up.
set session {
set input_db $::env(ODB)
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extraction
if {$::env(SPEF) ne ""} {
  set spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $reports/extracted.spef
  set in [open $reports/extracted.spef]
  set text [read $in]
  close $in
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text] != 1} {
    error "rc trace: extracted.spef has no line '*C_UNIT 1 PF'"
  }
  set spef $reports/extracted_slow.spef
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  unset text
}

# detailed routes per layer
set decoder [odb::dbWireDecoder]
set out [open $reports/routed.tsv w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset length
  set vias 0
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
      incr vias
    }
  }
  set layers {}
  foreach layer [lsort [array names length]] {
    lappend layers [format "%s:%.2f" $layer [expr {double($length($layer)) / $dbu}]]
  }
  puts $out "[$net getName]\t[join $layers ,]\t$vias"
}
close $out

# global routes and the estimate, as in the check
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
foreach {layer adjustment} {Metal2 0.45 Metal3 0.3 Metal4 0.0 Metal5 0.0 TopMetal1 0.0} {
  if {$level eq "ddc_channel" && $layer eq "TopMetal1"} continue
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$level eq "ddc_top"} {
  set tech [[ord::get_db] getTech]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddc_channel"} continue
    set box [$inst getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] + 3 * $dbu}] \
        [$box xMax] [expr {[$box yMax] - 3 * $dbu}]
    }
  }
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing -spef_file $reports/estimate.spef

proc path_delay {path_end} {
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc find_point {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    return $pin
  }
  return [get_ports -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
}

proc point_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [$point pin] [$point edge]]
  }
  return $pins
}

# same pins and edges as the estimate's path, so that the two sides compare arc by arc
proc through_args {pins} {
  set args {}
  foreach item [lrange $pins 1 end-1] {
    lassign $item pin edge
    lappend args [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
  }
  lassign [lindex $pins end] pin edge
  lappend args [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $pin
  return $args
}

set fields {capacitance slew fanout input_pin net}
set file [open $reports/misses.tsv]
set misses [split [string trim [read $file]] "\n"]
close $file

proc db_net {pin} {
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return NULL
  }
  return [sta::sta_to_db_net $net]
}

# estimate side
set index 0
set traced {}
set nets {}
foreach line $misses {
  lassign [split $line "\t"] start_name end_name
  set start [find_point $start_name]
  set end [find_point $end_name]
  if {$start eq "" || $start eq "NULL" || $end eq "" || $end eq "NULL"} {
    error "rc trace: $start_name or $end_name is not in the design"
  }
  set found [find_timing_paths -from $start -to $end -path_delay max]
  if {[llength $found] == 0} {
    error "rc trace: no path from $start_name to $end_name on the estimate"
  }
  # a report searches again and frees the path ends found before it, so they are read first
  set path_end [lindex $found 0]
  set pins [point_pins $path_end]
  set delay [path_delay $path_end]
  set name [format "%03d" $index]
  report_checks -path_delay max -from $start {*}[through_args $pins] -format full -fields $fields -digits 4 \
    > $reports/paths/${name}_estimate.rpt
  lappend traced [list $name $start_name $end_name $start $pins $delay]
  foreach item $pins {
    set net [db_net [lindex $item 0]]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {![dict exists $nets $key] || $name ni [dict get $nets $key]} {
      dict lappend nets $key $name
    }
  }
  incr index
}

# each net of the paths cut out of both parasitics, for the swaps below
file mkdir $reports/swap
set out [open $reports/swap/nets.txt w]
puts $out [join [dict keys $nets] "\n"]
close $out
exec python3 flow/checks/rc_trace.py --level $level --trace $reports --spef $spef --table $::env(RC_TABLE) --slice

# extraction side, the same pins and the worst path between the same points
read_spef $spef
report_parasitic_annotation
set out [open $reports/paths.tsv w]
puts $out "path\tstartpoint\tendpoint\testimate delay ns\textracted delay ns, same pins\textracted delay ns, worst\tsame pins"
set extracted {}
foreach item $traced {
  lassign $item name start_name end_name start pins delay
  set found [find_timing_paths -from $start {*}[through_args $pins] -path_delay max]
  if {[llength $found] == 0} {
    error "rc trace: the estimate's path from $start_name to $end_name is not found on the extraction"
  }
  set same_delay [path_delay [lindex $found 0]]
  dict set extracted $name $same_delay
  report_checks -path_delay max -from $start {*}[through_args $pins] -format full -fields $fields -digits 4 \
    > $reports/paths/${name}_extracted.rpt
  set found [find_timing_paths -from $start -to [lindex $pins end 0] -path_delay max]
  if {[llength $found] == 0} {
    error "rc trace: no path from $start_name to $end_name on the extraction"
  }
  set worst_pins [point_pins [lindex $found 0]]
  set worst_delay [path_delay [lindex $found 0]]
  set same [expr {[lmap item $worst_pins {get_full_name [lindex $item 0]}] eq [lmap item $pins {get_full_name [lindex $item 0]}]}]
  if {!$same} {
    report_checks -path_delay max -from $start -to [lindex $pins end 0] -format full -fields $fields -digits 4 \
      > $reports/paths/${name}_extracted_worst.rpt
  }
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" $name $start_name $end_name $delay $same_delay \
    $worst_delay [expr {$same ? "yes" : "no"}]]
}
close $out

# Swaps: each net in turn takes its estimate parasitics into the extraction, and the paths through it are timed
# again. read_spef replaces the parasitics of the nets in its file alone, so the net's own extraction is read back
# after each swap.
set file [open $reports/swap/index.tsv]
set swaps [split [string trim [read $file]] "\n"]
close $file
set plain {}
foreach net [dict keys $nets] {
  dict set plain [string map {\\ ""} $net] $net
}
set out [open $reports/swaps.tsv w]
puts $out "net\tpath\textracted delay ns\tdelay with the net's estimate ns\tdifference ns"
foreach line $swaps {
  lassign [split $line "\t"] number net
  if {![dict exists $plain $net]} {
    error "rc trace: $net of swap/index.tsv is not a net of the paths"
  }
  read_spef $reports/swap/${number}_estimate.spef
  foreach name [dict get $nets [dict get $plain $net]] {
    set item [lsearch -inline -index 0 $traced $name]
    set found [find_timing_paths -from [lindex $item 3] {*}[through_args [lindex $item 4]] -path_delay max]
    if {[llength $found] == 0} {
      error "rc trace: path $name is lost with the estimate of $net"
    }
    set delay [path_delay [lindex $found 0]]
    puts $out [format "%s\t%s\t%.4f\t%.4f\t%+.4f" $net $name [dict get $extracted $name] $delay \
      [expr {$delay - [dict get $extracted $name]}]]
  }
  read_spef $reports/swap/${number}_extracted.spef
}

# all nets of a path at once, so that what is left of the difference comes from the nets off the path, whose
# slews reach the path's cells through their other inputs
set numbers {}
foreach line $swaps {
  lassign [split $line "\t"] number net
  foreach name [dict get $nets [dict get $plain $net]] {
    dict lappend numbers $name $number
  }
}
foreach item $traced {
  set name [lindex $item 0]
  if {![dict exists $numbers $name]} continue
  foreach number [dict get $numbers $name] {
    read_spef $reports/swap/${number}_estimate.spef
  }
  set found [find_timing_paths -from [lindex $item 3] {*}[through_args [lindex $item 4]] -path_delay max]
  if {[llength $found] == 0} {
    error "rc trace: path $name is lost with the estimate of all its nets"
  }
  set delay [path_delay [lindex $found 0]]
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%+.4f" "all nets of the path" $name [dict get $extracted $name] $delay \
    [expr {$delay - [dict get $extracted $name]}]]
  foreach number [dict get $numbers $name] {
    read_spef $reports/swap/${number}_extracted.spef
  }
}
close $out
foreach item $traced {
  lassign $item name start_name end_name start pins
  set found [find_timing_paths -from $start {*}[through_args $pins] -path_delay max]
  if {[llength $found] == 0} {
    error "rc trace: path $name is lost after the swaps"
  }
  set delay [path_delay [lindex $found 0]]
  if {abs($delay - [dict get $extracted $name]) > 1e-4} {
    error "rc trace: path $name reads $delay ns after the swaps, [dict get $extracted $name] ns before"
  }
}

# nets on the paths, with their pins and global routes
set out [open $reports/nets.tsv w]
puts $out "net\tdrivers\tloads\tmacro pins\tports\tglobal route um"
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  set macros {}
  set ports {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$master getName]"
    } else {
      incr loads
    }
    if {[$master isBlock]} {
      lappend macros "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[$master getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ports "[$bterm getName]:[$bterm getIoType]"
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "[$bterm getName]:port"
    } else {
      incr loads
    }
  }
  array unset length
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [[$guide getLayer] getName]
    set step [expr {max($width, $height) - min($width, $height)}]
    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
  }
  set layers {}
  foreach layer [lsort [array names length]] {
    lappend layers [format "%s:%.2f" $layer [expr {double($length($layer)) / $dbu}]]
  }
  puts $out "[$net getName]\t[join $drivers ,]\t$loads\t[join $macros ,]\t[join $ports ,]\t[join $layers ,]"
}
close $out
}
set file [open $reports/session.tcl w]
puts $file $session
close $file
set env(CORNER) slow
set env(SPEF) $spef
set env(BUILD) [file dirname $::env(ODB)]
set env(RC_TABLE) $::env(KIT)/rc_${level}_slow.tcl
set started [clock seconds]
if {[catch {exec openroad -no_init -no_splash -threads $threads -exit $reports/session.tcl > $reports/session.log 2>@1}]} {
  set file [open $reports/session.log]
  set errors [lsearch -all -inline -regexp [split [read $file] "\n"] {^(Error|\[ERROR|Signal)|rc trace:}]
  close $file
  puts "ERROR rc trace $level: the session stopped ([lindex $errors end]), see $reports/session.log"
  exit 1
}
set file [open $reports/session.log]
set unrouted [lsearch -all -inline -regexp [split [read $file] "\n"] {EST-002[67]}]
close $file
if {[llength $unrouted]} {
  puts "ERROR rc trace $level: [llength $unrouted] nets are estimated without a route, the first: [lindex $unrouted 0]"
  exit 1
}
puts "rc trace $level: session done in [expr {[clock seconds] - $started}] s"

# tables
if {$spef eq ""} {
  set spef $reports/extracted_slow.spef
}
if {[catch {exec python3 flow/checks/rc_trace.py --level $level --trace $reports --spef $spef \
      --table $::env(KIT)/rc_${level}_slow.tcl 2>@1} result]} {
  puts [string trim $result]
  exit 1
}
puts $result
