# ============================================================================
# flow_bad_macro.tcl : one SRAM rotated, another off its supply
# ============================================================================
# expect: macro

read_db $::env(CHECK_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_rx_odd_s2.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus LOCKED
  }
  if {[string match u_rx_odd_s1.* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
}

write_db $::env(BAD_ODB)
