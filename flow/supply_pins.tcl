# ============================================================================
# supply_pins.tcl : every M9 strap of the grid as a supply pin
# ============================================================================

# pdngen makes pins only of the mesh grid, whose M9 straps lie over the
# SRAMs. Its -pins option on the rails grid also moves the rails grid's
# straps to the core edge and doubles them under the mesh's, so the pins are
# taken from the grid as built instead. M8 stays without pins: the abstract
# obstructs it, and the top level joins the block on M9 only.
set block [ord::get_db_block]
set pin_layer M9

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # A rails strap that lies inside a mesh strap adds no pin
  set kept {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set inside 0
    foreach other $boxes {
      if {$other eq $box} continue
      lassign $other - ox0 oy0 ox1 oy1
      if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend kept $box }
  }
  if {![llength $kept]} {
    utl::error FLW 980 "supply_pins: [$bterm getName] has no $pin_layer strap"
  }

  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 981 "supply_pins: [$bterm getName] has [llength $kept] pin shapes on $pin_layer"
}
