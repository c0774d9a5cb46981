foreach name {KIT ODB SDC SPEF_SLOW SPEF_FAST BLOCK_LIB_SLOW BLOCK_LIB_FAST MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  integration figures: $name is not set"
    exit 1
  }
}
foreach name {ODB SDC SPEF_SLOW SPEF_FAST BLOCK_LIB_SLOW BLOCK_LIB_FAST} {
  if {![file isfile $::env($name)]} {
    puts "FAIL  integration figures: $::env($name) does not exist"
    exit 1
  }
}
source $::env(KIT)/kit.tcl
set mode $::env(MODE)

# both corners in one session
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $kit_libs($corner) $::env(BLOCK_LIB_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  set spef $::env(SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
set out [open $::env(OUT) w]

# mean arrival at the registers, as the SDC's budgets count it
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict size $means]} {
    puts "FAIL  integration figures $mode: $name reaches no register with a propagated arrival"
    exit 1
  }
  dict for {corner seconds} $means {
    puts $out [format "mean\t%s\t%s\t%s\t%.6f\t%d" $mode $corner $name [expr {$seconds * 1e9}] [dict size $pins]]
  }
}

# clock pins of the macros: the channels and the SRAM
set macros [::clock_arrival::macros]
set found 0
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni $macros} continue
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        dict set times $clock $corner $side [expr {$seconds * 1e9}]
      }
    }
    dict for {clock corners} $times {
      dict for {corner sides} $corners {
        puts $out [format "macro_clock\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f" $mode $corner $clock [get_full_name $pin] \
          [get_property $instance ref_name] [dict get $sides min] [dict get $sides max]]
        incr found
      }
    }
  }
}
if {!$found} {
  puts "FAIL  integration figures $mode: no macro clock pin has a clock arrival"
  exit 1
}

# load at each input port, slow corner extraction
if {$mode eq "func"} {
  set slow [sta::find_scene slow]
  set block [ord::get_db_block]
  foreach port [get_ports -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "FAIL  integration figures: input [get_full_name $port] has no net in the database"
      exit 1
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $net] != 1} {
      puts "FAIL  integration figures: the timer finds no net for input [get_full_name $port]"
      exit 1
    }
    puts $out [format "load\t%s\t%.3f\t%.3f" [get_full_name $port] [expr {[$net capacitance $slow max] * 1e15}] \
      [expr {[$net wire_capacitance $slow max] * 1e15}]]
  }
}
puts $out "end"
close $out
