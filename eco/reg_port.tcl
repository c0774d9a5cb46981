# The register port's record of reg_req low (eco/reg_port_rtl.patch), sourced by overrange.tcl after its own edits
# and before placement. It uses that script's procs, adds to new_cells, and names in removed_cells, removed_nets
# and reroute_extra what it takes out.

proc named_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# The clock leaf of the same clock nearest to x y with room for one more sink under the fanout limit, or else a
# copy of the nearest leaf buffer whose parent has room. The register clock's leaves hold 6 or 7 sinks each.
proc leaf_near {leaf sinks x y name} {
  if {![regexp {(clk_[a-z_]+)$} [$leaf getName] match clock]} {
    error "eco: no clock in the name of [$leaf getName]"
  }
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*_$clock [$net getName]]} continue
    set driver [driver_of $net]
    set flops [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
    if {![llength $flops]} continue
    lassign [[$driver getInst] getLocation] dx dy
    lappend leaves [list $net [expr {abs($dx - $x) + abs($dy - $y)}]]
  }
  set leaves [lsort -real -index 1 $leaves]
  foreach entry $leaves {
    set net [lindex $entry 0]
    if {[load_count $net] + $sinks <= 8} {
      puts "eco: clock leaf [$net getName] for $sinks sinks, driver [expr {[lindex $entry 1] / 1000}] um away"
      return $net
    }
  }
  foreach entry $leaves {
    if {![catch {tree_net_for [lindex $entry 0] $sinks $name} net]} {
      return $net
    }
  }
  error "eco: no leaf of $clock has room for $sinks sinks"
}

set low_seen [named_inst {u_reg_port.low_seen$_DFF_P_}]
set reset_last [named_inst {u_reg_port.reset_last$_DFF_P_}]
set req_held [named_inst {u_reg_port.req_held$_DFFE_PN0P_}]
lassign [$low_seen getLocation] record_x record_y

# nets that the new record reads
set port_net [[$block findBTerm reg_req] getNet]
set port_loads [loads_of $port_net]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getMTerm] getName] ne "A"} {
  error "eco: reg_req does not enter through one buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
puts "eco: reg_req enters through [$port_buffer getName] ([[$port_buffer getMaster] getName])"
set request [pin_net $port_buffer X]
set held [pin_net $req_held Q]
set kept_state [pin_net $low_seen Q]
set old_tie [pin_net $low_seen RESET_B]
set sample_alive [named_net u_reg_port.sample_alive]
set register_reset [tree_net_for [pin_net $req_held RESET_B] 3 reset_tree_record]
set record_leaf [pin_net $low_seen CLK]
set record_enable [tree_net_for [pin_net $low_seen SCE] 4 scan_enable_record]
puts "eco: register reset [$register_reset getName], tie [[driver_of $old_tie] getName]"

# the old record's next state and reset_last: cells whose every load goes, and the nets that lose a pin
set removed_cells {}
set removed_nets {}
set reroute_extra [dict create]
set chain_in [pin_net $reset_last SCD]
set chain_out [pin_net $reset_last Q]
set chain_loads [lmap iterm [loads_of $chain_out] { if {[[$iterm getMTerm] getName] ne "SCD"} continue; set iterm }]
if {[llength $chain_loads] != 1} {
  error "eco: reset_last drives [llength $chain_loads] scan inputs"
}
set chain_next [lindex $chain_loads 0]
set orphans [list [[pin_net $low_seen D] getName] [$old_tie getName]]
[$low_seen findITerm D] disconnect
[$low_seen findITerm RESET_B] disconnect
connect $low_seen RESET_B $register_reset
foreach iterm [$reset_last getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend orphans [$net getName]
  }
}
$chain_next disconnect
lappend removed_cells [$reset_last getName]
odb::dbInst_destroy $reset_last
while {[llength $orphans]} {
  set name [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  dict set reroute_extra $name 1
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      error "eco: [$inst getName] would be left without a load"
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend orphans [$input getName]
      }
    }
    lappend removed_cells [$inst getName]
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
  }
  dict unset reroute_extra $name
  lappend removed_nets $name
  odb::dbNet_destroy $net
}

# the four flip-flops, with a tie for opened's D and the history's reset
set tie [add_cell sg13g2_tiehi u_reg_port.record_tie $record_x $record_y]
set high [add_net u_reg_port.record_high]
connect $tie L_HI $high
set opened [add_cell sg13g2_sdfrbpq_1 {u_reg_port.opened$_DFF_PN0_} $record_x $record_y]
set opened_net [add_net u_reg_port.opened]
connect $opened D $high
connect $opened Q $opened_net
connect $opened RESET_B $register_reset
set held_last [add_cell sg13g2_sdfrbpq_1 {u_reg_port.held_last$_DFF_PN0_} $record_x $record_y]
set held_last_net [add_net u_reg_port.held_last]
connect $held_last D $held
connect $held_last Q $held_last_net
connect $held_last RESET_B $register_reset
# In shift mode reg_req arrives against the mean of both trees, and the flow's hold repair meets that with delay
# cells that this script's repair, on the functional constraints, does not add: without this cell sign-off read
# -0.145 ns of shift hold at low_history[0] and -0.020 ns at low_seen (fast corner).
set request_low [add_cell sg13g2_inv_1 u_reg_port.record_request_low $record_x $record_y]
set inverted_net [add_net u_reg_port.request_inverted]
connect $request_low A $request
connect $request_low Y $inverted_net
set request_delay [add_cell sg13g2_dlygate4sd3_1 u_reg_port.record_request_delay $record_x $record_y]
set low_net [add_net u_reg_port.request_low]
connect $request_delay A $inverted_net
connect $request_delay X $low_net
set previous $low_net
for {set bit 0} {$bit < 3} {incr bit} {
  set history($bit) [add_cell sg13g2_sdfrbpq_1 "u_reg_port.low_history\\\[$bit\\\]\$_DFF_P_" $record_x $record_y]
  set history_net($bit) [add_net "u_reg_port.low_history\\\[$bit\\\]"]
  connect $history($bit) D $previous
  connect $history($bit) Q $history_net($bit)
  connect $history($bit) RESET_B $high
  set previous $history_net($bit)
}
foreach cell [list $opened $held_last $history(0) $history(1) $history(2)] {
  connect $cell CLK [leaf_near $record_leaf 1 $record_x $record_y clkbuf_leaf_record]
  connect $cell SCE $record_enable
}

# next state: the last samples at the first edge after the register reset, else kept until a request has been
# held for two edges with the sample half alive, and set by every low sample
set any_low [add_cell sg13g2_or4_1 u_reg_port.record_any_low $record_x $record_y]
set any_net [add_net u_reg_port.record_any_low_net]
connect $any_low A $low_net
connect $any_low B $history_net(0)
connect $any_low C $history_net(1)
connect $any_low D $history_net(2)
connect $any_low X $any_net
set taken [add_cell sg13g2_nand3_1 u_reg_port.record_taken $record_x $record_y]
set taken_net [add_net u_reg_port.record_not_taken]
connect $taken A $held
connect $taken B $held_last_net
connect $taken C $sample_alive
connect $taken Y $taken_net
set free [add_cell sg13g2_a21o_1 u_reg_port.record_free $record_x $record_y]
set free_net [add_net u_reg_port.record_free_net]
connect $free A1 $kept_state
connect $free A2 $taken_net
connect $free B1 $low_net
connect $free X $free_net
set select [add_cell sg13g2_mux2_1 u_reg_port.record_next $record_x $record_y]
set next_net [add_net u_reg_port.record_next_net]
connect $select A0 $any_net
connect $select A1 $free_net
connect $select S $opened_net
connect $select X $next_net
connect $low_seen D $next_net

# the four flip-flops take reset_last's place in its chain
connect $opened SCD $chain_in
connect $held_last SCD $opened_net
connect $history(0) SCD $held_last_net
connect $history(1) SCD $history_net(0)
connect $history(2) SCD $history_net(1)
connect [$chain_next getInst] [[$chain_next getMTerm] getName] $history_net(2)
puts "eco: chain [$chain_in getName] -> opened, held_last, low_history 0 1 2 -> [[$chain_next getInst] getName]"
puts "eco: [llength $removed_cells] cells removed"
