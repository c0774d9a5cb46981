# inputs
foreach name {LEVEL KIT ODB SPEF_DIR MODES REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  clock slew: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {![file isfile $::env(ODB)]} {
  puts "FAIL  clock slew $level: $::env(ODB) does not exist"
  exit 1
}
source $::env(KIT)/kit.tcl
set reports $::env(REPORTS)
file delete -force $reports
file mkdir $reports

# set_max_transition -clock_path of an SDC and of the SDCs that it sources
proc clock_path_limits {sdc} {
  set limits {}
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> included]} {
      lappend limits {*}[clock_path_limits $included]
    }
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {^\s*set_max_transition\s+([0-9]*\.?[0-9]+)\s} $line -> value]} {
        error "cannot read the limit in '[string trim $line]' of $sdc"
      }
      lappend limits $value
    }
  }
  return $limits
}

# At the top the channels are macros, timed by the abstract's view of the corner.
set block_libs(slow) {}
set block_libs(typ) {}
set block_libs(fast) {}
if {$level eq "ddc_top"} {
  if {![info exists ::env(ABSTRACT)] || $::env(ABSTRACT) eq ""} {
    puts "FAIL  clock slew $level: ABSTRACT is not set, and the channels' clock pins need its views"
    exit 1
  }
  foreach corner {slow typ fast} {
    set block_libs($corner) $::env(ABSTRACT)_$corner.lib
  }
}
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set failed 0
foreach {mode sdc} $::env(MODES) {
  if {![file isfile $sdc]} {
    puts "FAIL  clock slew $level $mode: $sdc does not exist"
    exit 1
  }
  if {[catch {clock_path_limits $sdc} limits]} {
    puts "FAIL  clock slew $level $mode: $limits"
    exit 1
  }
  if {![llength $limits]} {
    puts "FAIL  clock slew $level $mode: $sdc sets no set_max_transition -clock_path, so there is no limit to measure"
    set failed 1
    continue
  }
  set limit [tcl::mathfunc::min {*}$limits]

  foreach {corner spef_name} $spef_names {
    set spef $::env(SPEF_DIR)/$spef_name.spef
    set missing ""
    foreach path [concat $kit_libs($corner) $block_libs($corner) [list $spef]] {
      if {![file isfile $path]} {
        set missing $path
        break
      }
    }
    if {$missing ne ""} {
      puts "FAIL  clock slew $level $mode $corner: $missing does not exist"
      set failed 1
      continue
    }

    # one session for each mode and corner, with that corner alone loaded
    set script $reports/${mode}_$corner.tcl
    set file [open $script w]
    puts $file [list set limit $limit]
    puts $file [list set pins_file $reports/${mode}_$corner.pins]
    puts $file [list foreach lib [concat $kit_libs($corner) $block_libs($corner)] { read_liberty $lib }]
    puts $file [list read_db $::env(ODB)]
    puts $file [list set ::clock_tree_built 1]
    puts $file [list read_sdc $sdc]
    puts $file {set_propagated_clock [all_clocks]}
    puts $file [list read_spef $spef]
    puts $file {
      # every pin of the clock network, with the kind of cell it belongs to
      set measured [dict create]
      foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set direction [get_property $pin direction]
        set db_master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$db_master isBlock]} {
          set kind macro
        } elseif {[string match *lgcp* $master]} {
          set kind gate
        } elseif {[string match *sg13g2_buf_* $master] || [string match *sg13g2_dlygate* $master]} {
          set kind buffer
        } elseif {[string match *sg13g2_inv_* $master]} {
          set kind inverter
        } elseif {[string match *sg13g2_mux* $master]} {
          set kind mux
        } elseif {[string match *antenna* $master]} {
          set kind diode
        } elseif {[get_property $pin is_register_clock]} {
          set kind register
        } else {
          set kind other
        }
        dict set measured [get_full_name $pin] [list $pin $kind $master $direction]
      }

      # Every pin on a clock net and every register or macro clock pin must be among them, since a pin that the timer
      # leaves out of the clock network would go unmeasured.
      set missed {}
      set nets [dict create]
      dict for {name entry} $measured {
        # a dummy load of the tree has its output on no net, which the timer gives as NULL
        set net [get_nets -quiet -of_objects [lindex $entry 0]]
        if {[llength $net] == 1 && $net ne "NULL"} {
          dict set nets $net 1
        }
      }
      foreach net [dict keys $nets] {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {![sta::is_clock $pin]} {
            lappend missed [get_full_name $pin]
          }
        }
      }
      foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] && [get_property $pin is_register_clock]} {
          lappend missed [get_full_name $pin]
        }
      }

      set worst 0.0
      set worst_pin ""
      set over {}
      set unread {}
      set counts [dict create]
      set out [open $pins_file w]
      dict for {name entry} $measured {
        lassign $entry pin kind master direction
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
          lappend unread $name
          continue
        }
        set slew [expr {max($rise, $fall)}]
        dict incr counts $kind
        puts $out [format "%.4f %s %s %s %s" $slew $kind $direction $master $name]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $limit} {
          lappend over [list $slew $name]
        }
      }
      close $out
      foreach name [lrange $missed 0 19] { puts "missed $name" }
      foreach name [lrange $unread 0 19] { puts "unread $name" }
      foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts [format "over %.4f %s" {*}$entry]
      }
      puts "kinds [join [lmap {kind count} $counts { string cat $kind=$count }] { }]"
      puts [format "measured %d %.4f %d %d %d %s" [dict size $measured] $worst [llength $over] [llength $missed] \
        [llength $unread] $worst_pin]
    }
    close $file

    set log $reports/${mode}_$corner.log
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -threads 2 -exit $script > $log 2>@1}]} {
      puts "FAIL  clock slew $level $mode $corner: openroad stopped, see $log"
      set failed 1
      continue
    }
    set file [open $log]
    set text [read $file]
    close $file

    # a read that warns or fails leaves the slews it stands for unknown
    set errors [regexp -all -inline -line {^.*(?:\[ERROR|\[WARNING (?:ORD|ODB|STA)-).*$} $text]
    if {[llength $errors]} {
      puts "FAIL  clock slew $level $mode $corner: [llength $errors] errors or warnings in reading, see $log"
      set failed 1
      continue
    }
    if {![regexp {measured (\d+) (\S+) (\d+) (\d+) (\d+) (\S*)} $text -> count worst over missed unread worst_pin]} {
      puts "FAIL  clock slew $level $mode $corner: no result line, see $log"
      set failed 1
      continue
    }
    set kinds ""
    regexp -line {^kinds (.*)$} $text -> kinds
    if {$count == 0} {
      puts "FAIL  clock slew $level $mode $corner: no clock pin was found, see $log"
      set failed 1
    } elseif {$missed || $unread} {
      puts "FAIL  clock slew $level $mode $corner: $missed pins on clock nets outside the clock network, $unread pins\
        without a slew, see $log"
      set failed 1
    } elseif {$over} {
      puts "FAIL  clock slew $level $mode $corner: $over of $count clock pins over $limit ns, worst $worst ns at\
        $worst_pin ($kinds)"
      set failed 1
    } else {
      puts "PASS  clock slew $level $mode $corner: $count clock pins, worst $worst ns at $worst_pin against\
        $limit ns ($kinds)"
    }
  }
}
exit $failed
