# ============================================================================
# floorplan_bad_pin.tcl : one host input pin moved to the east edge
# ============================================================================
# expect: pins

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm {host_in_data[0]}]

foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set y   [expr {([$die yMin] + [$die yMax]) / 2 + 12}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] \
  [expr {[$die xMax] - 200}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$pin setPlacementStatus FIRM

write_db $::env(BAD_ODB)
