# ============================================================================
# spares_bad_output.tcl : a spare NAND output driving a spare inverter
# ============================================================================
# expect: outputs

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The first island's NAND drives its first inverter, whose input leaves the
# tie net, as a half-made fix would leave them.
set nand     [$block findInst spare_00_nand]
set inverter [$block findInst spare_00_inv_0]
if {$nand eq "NULL" || $inverter eq "NULL"} {
  error "island 00 has no NAND or no inverter in $::env(CHECK_ODB)"
}
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
set net [odb::dbNet_create $block spare_00_fix]
[$nand findITerm Y] connect $net
set tie [[$inverter findITerm A] getNet]
$tie setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
$tie setDoNotTouch 1
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
puts "spare_00_nand/Y drives spare_00_inv_0/A"

write_db $::env(BAD_ODB)
