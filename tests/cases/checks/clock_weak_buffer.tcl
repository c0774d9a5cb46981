# Bad input for the clock-slew check: the final database with the clock-tree buffer that the clock port drives
# swapped for the kit's weakest buffer. Its nets keep their extracted parasitics, and the check must fail.
read_db $::env(ODB)
set port [[ord::get_db_block] findBTerm $::env(PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "case: $::env(ODB) has no port $::env(PORT) on a net"
}
set loads [[$port getNet] getITerms]
if {[llength $loads] != 1} {
  error "case: $::env(PORT) drives [llength $loads] pins, not one buffer"
}
set inst [[lindex $loads 0] getInst]
set before [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "case: [$inst getName] at $::env(PORT) swapped from $before to sg13g2_buf_1"
write_db $::env(OUT)
