# inputs
foreach name {LEVEL SDCS KIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  clock slew: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)

# the limit, where an SDC sets one
set limits {}
foreach sdc $::env(SDCS) {
  if {![file isfile $sdc]} {
    puts "FAIL  clock slew $level: $sdc does not exist"
    exit 1
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
        puts "FAIL  clock slew $level: cannot read the limit in '$line' of $sdc"
        exit 1
      }
      lappend limits [list $sdc $value]
    }
  }
}
if {![llength $limits]} {
  puts "PASS  clock slew $level: no SDC sets set_max_transition -clock_path ([join $::env(SDCS) {, }]),\
    so there is no clock-path limit of the project's own to measure"
  exit 0
}

foreach name {ODB SPEF_DIR MODES REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  clock slew $level: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(ODB)]} {
  puts "FAIL  clock slew $level: $::env(ODB) does not exist"
  exit 1
}
source $::env(KIT)/kit.tcl
set reports $::env(REPORTS)
file mkdir $reports

# The typical corner is not one of the flow's, so its libraries are the slow ones renamed.
set libs(slow) $kit_libs(slow)
set libs(fast) $kit_libs(fast)
set libs(typ) [lmap lib $kit_libs(slow) { regsub {slow_1p08V_125C} $lib typ_1p20V_25C }]
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# every mode and corner, each in a session of its own
set failed 0
foreach {mode sdc} $::env(MODES) {
  foreach {corner spef_name} $spef_names {
    set spef $::env(SPEF_DIR)/$spef_name.spef
    foreach path [concat $libs($corner) [list $spef $sdc]] {
      if {![file isfile $path]} {
        puts "FAIL  clock slew $level $mode $corner: $path does not exist"
        exit 1
      }
    }
    set limit [tcl::mathfunc::min {*}[lmap entry $limits { lindex $entry 1 }]]
    set script $reports/${mode}_$corner.tcl
    set file [open $script w]
    puts $file "set ::limit $limit"
    puts $file "foreach lib {$libs($corner)} { read_liberty \$lib }"
    puts $file "read_db $::env(ODB)"
    puts $file "read_spef $spef"
    puts $file "set ::clock_tree_built 1"
    puts $file "read_sdc $sdc"
    puts $file {
      set worst 0.0
      set over 0
      set count 0
      foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        incr count
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::limit} {
          incr over
          if {$over <= 20} { puts [format "over %s %.3f" [get_full_name $pin] $slew] }
        }
      }
      puts [format "measured %d %.3f %d" $count $worst $over]
    }
    close $file
    set log $reports/${mode}_$corner.log
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit $script > $log 2>@1} error]} {
      puts "FAIL  clock slew $level $mode $corner: openroad stopped, see $log"
      exit 1
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {measured (\d+) (\S+) (\d+)} $text -> count worst over] || $count == 0} {
      puts "FAIL  clock slew $level $mode $corner: no clock pin was measured, see $log"
      exit 1
    }
    set status [expr {$over ? "FAIL" : "PASS"}]
    if {$over} {
      set failed 1
    }
    puts "$status  clock slew $level $mode $corner: $count clock pins, worst $worst ns against $limit ns, $over over"
  }
}
exit $failed
