# ============================================================================
# pins.tcl : port placement by edge and bus order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The host column and the macro rows bound the pin spans. Both are derived
# the same way in macros.tcl.
set column_width 55.0
set sram         [[ord::get_db] findMaster fakeram7_64x256]
set sram_height  [expr {[$sram getHeight] / double($dbu)}]
set band_gap     2.0

set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set middle  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set column_lx [expr {$middle - $column_width / 2}]
set column_ux [expr {$middle + $column_width / 2}]
set band_ly   [expr {$core_ly + $sram_height + $band_gap}]
set band_uy   [expr {$core_uy - $sram_height - $band_gap}]

# Ports matching the patterns, each pattern in dictionary order, so buses
# keep their bit order.
proc ports_in_order {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ordered
}

# Spread the ports evenly from start to end along one edge, alternating the
# two layers, and snap each to a track of its layer.
proc spread_pins {names edge start end layers} {
  set block      [ord::get_db_block]
  set tech       [[ord::get_db] getTech]
  set dbu        [$block getDbUnitsPerMicron]
  set die        [$block getDieArea]
  set die_lx     [expr {[$die xMin] / double($dbu)}]
  set die_ly     [expr {[$die yMin] / double($dbu)}]
  set die_ux     [expr {[$die xMax] / double($dbu)}]
  set die_uy     [expr {[$die yMax] / double($dbu)}]
  set pin_length 0.2
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 901 "No ports for the $edge edge"
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer      [$tech findLayer $layer_name]
    set width      [expr {[$layer getWidth] / double($dbu)}]
    set position   [expr {$start + ($index + 0.5) * $step}]
    set tracks     [$block findTrackGrid $layer]
    if {$edge eq "west" || $edge eq "east"} {
      set offset [lindex [$tracks getGridY] 0]
    } else {
      set offset [lindex [$tracks getGridX] 0]
    }
    set pitch      [$layer getPitch]
    set steps      [expr {round(($position * $dbu - $offset) / double($pitch))}]
    set position   [expr {($offset + $steps * $pitch) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {$die_lx + $pin_length / 2}] $position]
              set size     [list $pin_length $width] }
      east  { set location [list [expr {$die_ux - $pin_length / 2}] $position]
              set size     [list $pin_length $width] }
      south { set location [list $position [expr {$die_ly + $pin_length / 2}]]
              set size     [list $width $pin_length] }
      north { set location [list $position [expr {$die_uy - $pin_length / 2}]]
              set size     [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west: transport and DMA, north to south
set west [ports_in_order {tx_in_* rx_out_* rx_rebuild_*}]
spread_pins [lreverse $west] west $band_ly $band_uy {M4 M6}

# east: plane MAC, north to south
set east [ports_in_order {rx_in_* tx_out_*}]
spread_pins [lreverse $east] east $band_ly $band_uy {M4 M6}

# north: host bus in, over the column
spread_pins [ports_in_order {host_in_*}] north $column_lx $column_ux {M5 M7}

# south: test ports west of the column, host bus out under it, then clocks,
# resets and the register slave to the east
set test [ports_in_order {scan_in* scan_out* scan_en test_mode}]
spread_pins $test south [expr {[$core xMin] / double($dbu)}] $column_lx {M5 M7}
spread_pins [ports_in_order {host_out_*}] south $column_lx $column_ux {M5 M7}
set control [ports_in_order {core_clk cfg_clk core_rst_n cfg_rst_n axil_*}]
spread_pins $control south $column_ux [expr {[$core xMax] / double($dbu)}] {M5 M7}

# Every port must have found a side.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "Port [$bterm getName] has no side"
  }
}
