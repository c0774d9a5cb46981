# Release 1.2's OVERRANGE register, the register port's record of reg_req low (reg_port.tcl) and the refusal bit
# from coefficient writes alone (write_refusal.tcl), changed on the routed top of release 1.1: new cells by query,
# placed beside the registers that they join, sized on placement parasitics, and routed incrementally with the
# channels obstructed.
set input_db $::env(START_DB)
# the tree is built, so port budgets count from its mean arrival
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/repair.tcl
source flow/scripts/top.tcl
source flow/scripts/corner_spef.tcl
set reports $build/eco
file mkdir $reports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the router keeps out of the channels only with the top's obstructions over them, which the final stage removed
obstruct_channels
remove_fillers
global_route -start_incremental

# state before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

proc bus_net {name index} {
  set net [[ord::get_db_block] findNet "$name\\\[$index\\\]"]
  if {$net eq "NULL"} {
    error "eco: no net $name\[$index\]"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set new_cells {}
proc add_cell {master name x y} {
  global block new_cells
  if {[$block findNet $name] ne "NULL"} {
    error "eco: cell $name would take a net's name"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  return $cell
}

# a net never takes a cell's name, since the SPEF reader takes NAME:N for a pin of cell NAME
proc add_net {name} {
  global block
  if {[$block findInst $name] ne "NULL"} {
    error "eco: net $name would take a cell's name"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

proc connect {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$cell getName] has no pin $pin"
  }
  $iterm connect $net
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      lassign [[$iterm getInst] getLocation] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A released net that the change reads is tapped by a buffer beside its driver, so that its own wire and load stay
# as they were: wires to the new cells added 0.6 ns to the top's worst path through access_wdata[0] otherwise.
proc tap {net} {
  set driver [driver_of $net]
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  set name [string map {\\ "" [ _ ] "" . _} [$net getName]]
  set buffer [add_cell sg13g2_buf_2 overrange_tap_$name $x $y]
  set fresh [add_net overrange_tap_${name}_net]
  connect $buffer A $net
  connect $buffer X $fresh
  return $fresh
}

# A net of a tree (clock, reset, scan enable) that takes eight more sinks: the net itself if it has room under
# the fanout limit, else a new net from a copy of its driver, on the same parent net.
proc tree_net_for {net sinks name} {
  global block
  if {[load_count $net] + $sinks <= 8} {
    return $net
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $inputs] != 1} {
    error "eco: the driver [$inst getName] of [$net getName] is not a buffer"
  }
  set parent [[lindex $inputs 0] getNet]
  if {[load_count $parent] + 1 > 8} {
    error "eco: parent net [$parent getName] of [$net getName] has no room for another buffer"
  }
  lassign [$inst getLocation] x y
  set copy [add_cell [[$inst getMaster] getName] ${name}_buffer $x $y]
  set fresh [add_net ${name}_net]
  connect $copy [[[lindex $inputs 0] getMTerm] getName] $parent
  connect $copy [[$driver getMTerm] getName] $fresh
  puts "eco: [$copy getName] ([[$inst getMaster] getName]) on [$parent getName] beside [$inst getName]"
  return $fresh
}

# existing objects
for {set bit 0} {$bit < 8} {incr bit} {
  set read_flop($bit) [[driver_of [bus_net access_rdata $bit]] getInst]
  set read_next($bit) [pin_net $read_flop($bit) D]
  set clear_data($bit) [tap [bus_net access_wdata $bit]]
  set ready_flop [[driver_of [bus_net band_ready $bit]] getInst]
  puts "eco: band $bit next-state net [[pin_net $ready_flop D] getName] of [$ready_flop getName]"
  set ready_next($bit) [tap [pin_net $ready_flop D]]
  set flag($bit) [tap [bus_net u_stream_arbiter.flags_in [expr {3 * $bit + 1}]]]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address($bit) [tap [bus_net access_addr $bit]]
}
set access_start [tap [named_net access_start]]
set access_write [tap [named_net access_write]]

# the register beside access_rdata[7:0]
set xs {}
set ys {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [$read_flop($bit) getLocation] x y
  lappend xs $x
  lappend ys $y
}
set register_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set register_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set clock_leaf [pin_net $read_flop(0) CLK]
set reset_net [pin_net $read_flop(0) RESET_B]
set enable_net [pin_net $read_flop(0) SCE]
set clock_net [tree_net_for $clock_leaf 8 clkbuf_leaf_overrange]
set reset_net [tree_net_for $reset_net 8 reset_tree_overrange]
set enable_net [tree_net_for $enable_net 8 scan_enable_overrange]

# offset 0x43 in the top's page: access_addr[9:0] = 11_0100_0011
set decode_at [centroid [lmap bit {0 1 2 3 4 5 6 7 8 9} {driver_of $address($bit)}]]
lassign $decode_at decode_x decode_y
set zeros [add_cell sg13g2_nor4_1 u_reg_file.overrange_decode_zeros $decode_x $decode_y]
set ones [add_cell sg13g2_and4_1 u_reg_file.overrange_decode_ones $decode_x $decode_y]
set bit2_low [add_cell sg13g2_inv_1 u_reg_file.overrange_decode_bit2 $decode_x $decode_y]
set match [add_cell sg13g2_and4_1 u_reg_file.overrange_decode $decode_x $decode_y]
set zeros_net [add_net u_reg_file.overrange_zeros]
set ones_net [add_net u_reg_file.overrange_ones]
set bit2_net [add_net u_reg_file.overrange_bit2_low]
set match_net [add_net u_reg_file.overrange_match]
foreach {pin bit} {A 7 B 5 C 4 D 3} {
  connect $zeros $pin $address($bit)
}
connect $zeros Y $zeros_net
foreach {pin bit} {A 9 B 8 C 6 D 1} {
  connect $ones $pin $address($bit)
}
connect $ones X $ones_net
connect $bit2_low A $address(2)
connect $bit2_low Y $bit2_net
connect $match A $zeros_net
connect $match B $ones_net
connect $match C $bit2_net
connect $match D $address(0)
connect $match X $match_net

# a read or a write of the register
set write_low [add_cell sg13g2_inv_1 u_reg_file.overrange_write_low $decode_x $decode_y]
set read_select [add_cell sg13g2_and3_1 u_reg_file.overrange_read_select $decode_x $decode_y]
set write_select [add_cell sg13g2_and3_1 u_reg_file.overrange_write_select $decode_x $decode_y]
set write_low_net [add_net u_reg_file.overrange_read_only]
set read_net [add_net u_reg_file.overrange_read]
set write_net [add_net u_reg_file.overrange_write]
connect $write_low A $access_write
connect $write_low Y $write_low_net
connect $read_select A $match_net
connect $read_select B $access_start
connect $read_select C $write_low_net
connect $read_select X $read_net
connect $write_select A $match_net
connect $write_select B $access_start
connect $write_select C $access_write
connect $write_select X $write_net

# the eight flip-flops: set by an overrange word of their band, a set wins over a write of 1
for {set bit 0} {$bit < 8} {incr bit} {
  set name "u_reg_file.overrange_by_band\\\[$bit\\\]"
  set flop($bit) [add_cell sg13g2_sdfrbpq_1 "$name\$_DFF_PN0_" $register_x $register_y]
  set state($bit) [add_net $name]
  set next [add_net u_reg_file.overrange_next_$bit]
  set keep [add_net u_reg_file.overrange_keep_$bit]
  set set_net [add_net u_reg_file.overrange_set_$bit]
  lassign [centroid [list [driver_of $ready_next($bit)] [driver_of $flag($bit)]]] set_x set_y
  set set_cell [add_cell sg13g2_and2_1 u_reg_file.overrange_set_${bit}_gate $set_x $set_y]
  connect $set_cell A $ready_next($bit)
  connect $set_cell B $flag($bit)
  connect $set_cell X $set_net
  lassign [centroid [list [driver_of $clear_data($bit)]]] keep_x keep_y
  set keep_cell [add_cell sg13g2_nand2_1 u_reg_file.overrange_keep_${bit}_gate $keep_x $keep_y]
  connect $keep_cell A $write_net
  connect $keep_cell B $clear_data($bit)
  connect $keep_cell Y $keep
  set next_cell [add_cell sg13g2_a21o_1 u_reg_file.overrange_next_${bit}_gate $register_x $register_y]
  connect $next_cell A1 $state($bit)
  connect $next_cell A2 $keep
  connect $next_cell B1 $set_net
  connect $next_cell X $next
  connect $flop($bit) D $next
  connect $flop($bit) Q $state($bit)
  connect $flop($bit) CLK $clock_net
  connect $flop($bit) RESET_B $reset_net
  connect $flop($bit) SCE $enable_net
}

# the read leg: an address at offset 0x43 read 0 before, so the leg is ORed into each bit's next value
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [$read_flop($bit) getLocation] x y
  set leg [add_cell sg13g2_a21o_1 u_reg_file.overrange_read_$bit $x $y]
  set leg_net [add_net u_reg_file.overrange_read_next_$bit]
  [$read_flop($bit) findITerm D] disconnect
  connect $leg A1 $read_net
  connect $leg A2 $state($bit)
  connect $leg B1 $read_next($bit)
  connect $leg X $leg_net
  connect $read_flop($bit) D $leg_net
}

source eco/reg_port.tcl
source eco/write_refusal.tcl

# new cells placed, every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}

# The flip-flops join the chain ahead of access_rdata[7]'s flop, ordered from the east.
set chain_in [pin_net $read_flop(7) SCD]
[$read_flop(7) findITerm SCD] disconnect
set order [lsort -integer -decreasing -index 1 [lmap bit {0 1 2 3 4 5 6 7} {list $bit [lindex [$flop($bit) getLocation] 0]}]]
set previous $chain_in
foreach entry $order {
  set bit [lindex $entry 0]
  connect $flop($bit) SCD $previous
  set previous $state($bit)
}
connect $read_flop(7) SCD $previous
puts "eco: chain [$chain_in getName] -> [lmap entry $order {lindex $entry 0}] -> [$read_flop(7) getName]"

# Placement parasitics on every net, then release 1.1's extraction on the nets that the change did not touch.
set touched [dict create]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $reroute_extra] {
  dict set touched $name [$block findNet $name]
}
set names [open $reports/touched_nets.txt w]
puts $names [join [dict keys $touched] \n]
close $names
estimate_parasitics -placement
set names [open $reports/removed.txt w]
puts $names [join [concat $removed_nets $removed_cells] \n]
close $names
exec $::env(PYTHON) eco/spef_without.py $::env(START_SPEF) $reports/touched_nets.txt $reports/untouched.spef \
  $reports/removed.txt
read_corner_spefs $reports/untouched.spef
read_constraints

# Sizing and repair fix violations only, so the released cells, which met timing, are left as they are.
report_checks -path_delay max -through [get_pins u_reg_file.overrange_read_select/X] -format full_clock_expanded -digits 3 \
  > $reports/read_leg_placed.txt
repair_design -max_wire_length 1000
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set changed [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  set inst
}]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_pins u_reg_file.overrange_read_select/X] -format full_clock_expanded -digits 3 \
  > $reports/read_leg_sized.txt
puts [format "eco: %d cells added or changed" [llength $changed]]
write_db $build/12_eco_place.odb

# the wires of every net on a new or changed cell, and of every new net, are taken up and routed again
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets_before [$net getName]]} {
    dict set reroute [$net getName] $net
  }
}
foreach name [dict keys $reroute_extra] {
  dict set reroute $name [$block findNet $name]
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set names [open $reports/rerouted_nets.txt w]
puts $names [join [lsort [dict keys $reroute]] \n]
close $names
puts [format "eco: %d nets routed again" [dict size $reroute]]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

filler_placement $kit_filler
global_connect
check_placement -verbose

# A net that the router rejects (DRT-1010, named in this session's log) loses its wires, and the router starts
# again, up to three times, as in the flow's own ECO.
proc route_rejecting {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
      return
    }
    set log [open $::env(ECO_LOG)]
    set text [read $log]
    close $log
    set names [lsort -unique [lmap {match name} [regexp -all -inline -line {DRT-1010\] .* on net (\S+)$} $text] {set name}]]
    if {$attempt > 3 || ![llength $names]} {
      error "eco: detailed route failed: $message"
    }
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      error "eco: detailed route failed: $message"
    }
    puts "eco: $cleared nets rejected by the router lose their wires (attempt $attempt)"
  }
}
route_rejecting $reports/drc.rpt

# antenna rounds as in the flow's own ECO, each violating net routed again whole with its diode
for {set round 1} {$round <= 5} {incr round} {
  set violations [check_antennas -report_file $reports/antenna_$round.txt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  set file [open $reports/antenna_$round.txt]
  set names [lmap {match name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {set name}]
  close $file
  if {[llength $names] != $violations} {
    error "eco: antenna round $round names [llength $names] nets in its report for $violations violations"
  }
  remove_fillers
  unset_dont_use sg13g2_antennanp
  # top.tcl leaves the top's repair to the rounds after detailed routing, under this name
  set added [repair_antennas_after_routing sg13g2_antennanp -ratio_margin 20]
  set_dont_use sg13g2_antennanp
  filler_placement $kit_filler
  if {!$added} {
    puts "antenna round $round: no diode could be added"
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: antenna net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  check_placement -verbose
  route_rejecting $reports/drc_$round.rpt
}
set violations [check_antennas -report_file $reports/antenna.txt]
puts "antenna: $violations nets left"
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
global_connect

# new and resized cells for the run record and the picture, fillers aside
set listing [open $reports/cells_changed.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $kit_filler} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set kind added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    set kind resized
  } elseif {[lindex [dict get $before $name] 2] ne [$inst getLocation]} {
    set kind moved
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %s %.2f %.2f" $kind $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed_cells {
  lassign [dict get $before $name] master status location
  lassign $location x y
  puts $listing [format "removed %s %s %.2f %.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing

# the final stage reads the routed database under the flow's name, and removes the obstructions
write_db $build/9_eco.odb
