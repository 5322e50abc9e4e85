# ============================================================================
# floorplan_bad_macro.tcl : TX even Q macro pulled into its channel
# ============================================================================
# expect: channel

read_db $::env(CHECK_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_tx_even_q.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 4000}] $y
    $inst setPlacementStatus LOCKED
  }
}

write_db $::env(BAD_ODB)
