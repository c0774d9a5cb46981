# The refusal bit from coefficient writes alone (eco/write_refusal_rtl.patch), sourced by overrange.tcl after
# reg_port.tcl. Of the four terms of refusal_seen's next state, the channel's term reads bus_write at one NAND3 pin;
# that pin takes bus_write with access_addr[9] low instead.
set refusal_term [named_inst _14155_]
set bus_write [pin_net $refusal_term B]
if {[[$refusal_term getMaster] getName] ne "sg13g2_nand3_1" || [$bus_write getName] ne "u_reg_file.bus_write"} {
  error "eco: _14155_ is not the channel's refusal term on u_reg_file.bus_write"
}
set refusal_flop [named_inst {u_reg_file.refusal_seen$_DFF_PN0_}]
set term_loads [loads_of [pin_net $refusal_term Y]]
if {[llength $term_loads] != 1 || [[pin_net [[lindex $term_loads 0] getInst] Y] getName] ne [[pin_net $refusal_flop D] getName]} {
  error "eco: _14155_ does not feed refusal_seen's next state alone"
}

lassign [$refusal_term getLocation] term_x term_y
set coefficient_write [add_cell sg13g2_nor2b_1 u_reg_file.refusal_coefficient_write $term_x $term_y]
set coefficient_net [add_net u_reg_file.bus_coefficient_write]
connect $coefficient_write A $address(9)
connect $coefficient_write B_N $bus_write
connect $coefficient_write Y $coefficient_net
[$refusal_term findITerm B] disconnect
connect $refusal_term B $coefficient_net
puts "eco: [$refusal_term getName]/B on [$coefficient_net getName] (bus_write and access_addr\[9\] low)"
