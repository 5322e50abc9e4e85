# ============================================================================
# layout_picture.tcl : picture of a placed or routed database
# ============================================================================
# Run as: openroad -no_init -exit flow/layout_picture.tcl, with PICTURE_ODB and
# PICTURE_PNG set. The GUI draws offscreen (QT_QPA_PLATFORM=offscreen).

read_db $::env(PICTURE_ODB)

# Instances and macros only; supply rails would cover the cells
set picture_view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
# A routed database shows its signal wires, without supply nets and fill
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  append picture_view {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  }
}
# Cells by unit, in the GUI's highlight colours, without fill and decap
if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS)} {
  append picture_view {
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "u_tx_path*" -highlight 0
  select -type Inst -name "u_rx_path.u_solver*" -highlight 1
  select -type Inst -name "u_rx_path.u_syndrome*" -highlight 2
  select -type Inst -name "u_rx_path.u_rebuild*" -highlight 3
  select -type Inst -name "u_host_pipe*" -highlight 4
  select -type Inst -name "u_regs*" -highlight 5
  }
}
# Spare-cell islands alone, on the grey cells of the logic
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  append picture_view {
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "spare_*" -highlight 2
  }
}
# Pin groups by edge: a ruler along each group's span and its name beside it
if {[info exists ::env(PICTURE_PINS)] && $::env(PICTURE_PINS)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  # Group of a port by its name
  proc picture_pin_group {name} {
    foreach {pattern group} {
      {^tx_in_} tx_in {^tx_out_} tx_out {^rx_in_} rx_in {^rx_out_} rx_out
      {^rx_rebuild_} rx_rebuild {^host_in_} host_in {^host_out_} host_out
      {^axil_} axil {^(scan_|test_mode)} scan {^(core|cfg)_(clk|rst_n)} "clk rst"
    } {
      if {[regexp $pattern $name]} { return $group }
    }
    return other
  }
  array set span {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set group [picture_pin_group [$bterm getName]]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # The nearest die edge
      set edges [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
                   south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
      set edge west
      set best 1e9
      foreach {name distance} $edges {
        if {$distance < $best} { set best $distance; set edge $name }
      }
      set key "$edge,$group"
      set along [expr {$edge eq "west" || $edge eq "east" ? $y : $x}]
      if {[info exists span($key)]} {
        lassign $span($key) low high
        set span($key) [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
      } else {
        set span($key) [list $along $along]
      }
    }
  }
  # The GUI writes a ruler's name and length along it in a small font, and
  # on the west edge the names of neighbouring groups, 26 um long, ran into
  # one another. The rulers carry their length alone and the names go on
  # labels, kept clear of the lengths, which the GUI puts inside the die on
  # the east and south edges.
  set index 0
  foreach key [lsort [array names span]] {
    lassign [split $key ,] edge group
    lassign $span($key) low high
    set middle [expr {($low + $high) / 2.0}]
    set anchor center
    switch $edge {
      west  { set ruler "$die_x0 $low $die_x0 $high"; set label "[expr {$die_x0 + 2}] $middle"; set anchor "left center" }
      east  { set ruler "$die_x1 $low $die_x1 $high"; set label "[expr {$die_x1 - 5}] $middle"; set anchor "right center" }
      south { set ruler "$low $die_y0 $high $die_y0"; set label "$middle [expr {$die_y0 + 10}]" }
      north { set ruler "$low $die_y1 $high $die_y1"; set label "$middle [expr {$die_y1 - 7}]" }
    }
    # A group of a few pins sits between wider ones: its name goes higher
    if {$group eq "clk rst"} {
      set label "$middle [expr {$die_y0 + 22}]"
    }
    append picture_view "gui::add_ruler $ruler \"\" pin_ruler_$index 0\n"
    append picture_view "gui::add_label $label \"$group\" \"$anchor\" white 28 pin_label_$index\n"
    incr index
  }
  append picture_view {
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true
  }
}
append picture_view "\nsave_image -resolution 0.25 [file normalize $::env(PICTURE_PNG)]\n"

set picture_script [file normalize $::env(PICTURE_PNG)].tcl
set channel [open $picture_script w]
puts $channel $picture_view
close $channel

gui::show "source $picture_script" false
