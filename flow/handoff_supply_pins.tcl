# ============================================================================
# handoff_supply_pins.tcl : supply pins of the abstract against the database
# ============================================================================
# Run in openroad with HANDOFF_ODB and HANDOFF_LEF.

foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_LEF)] {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "ERROR: missing input $input"
    exit 1
  }
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster iseran_fec]
if {$master eq "NULL"} {
  puts "ERROR: $::env(HANDOFF_LEF) has no macro iseran_fec"
  exit 1
}

proc rectangle {box dx dy} {
  list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

proc inside {rectangle others} {
  lassign $rectangle x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} { return 1 }
  }
  return 0
}

proc format_um {shape} {
  return [join [lmap value $shape { format %.3f [expr {$value / double($::dbu)}] }] " "]
}

# ============================================================================
# Pin shapes by net and layer
# ============================================================================

# The abstract's coordinates start at the die's lower left corner.
set dx [$die xMin]
set dy [$die yMin]
set failed 0
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set name [$bterm getName]
  lappend nets $name
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend database($name,[[$box getTechLayer] getName]) [rectangle $box $dx $dy]
    }
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "FAIL supply pins: $::env(HANDOFF_LEF) has no pin $name"
    set failed 1
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      lappend abstract($name,[[$box getTechLayer] getName]) [rectangle $box 0 0]
    }
  }
}
if {![llength $nets]} {
  puts "ERROR: $::env(HANDOFF_ODB) has no supply port"
  exit 1
}

set keys [lsort -unique [concat [array names database] [array names abstract]]]
foreach key $keys {
  lassign [split $key ,] name layer
  set ours   [expr {[info exists database($key)] ? [lsort -unique $database($key)] : {}}]
  set theirs [expr {[info exists abstract($key)] ? [lsort -unique $abstract($key)] : {}}]
  set only_ours {}
  foreach shape $ours {
    if {$shape ni $theirs} { lappend only_ours $shape }
  }
  set only_theirs {}
  foreach shape $theirs {
    if {$shape ni $ours} { lappend only_theirs $shape }
  }
  set verdict [expr {[llength $only_ours] || [llength $only_theirs] ? "differ" : "same"}]
  puts [format "readback supply %-4s %-3s database %3d  abstract %3d  %s" $name $layer \
    [llength $ours] [llength $theirs] $verdict]
  if {$verdict ne "same"} {
    set failed 1
    foreach shape [lrange $only_ours 0 2]   { puts "FAIL supply pins: $name $layer database only [format_um $shape]" }
    foreach shape [lrange $only_theirs 0 2] { puts "FAIL supply pins: $name $layer abstract only [format_um $shape]" }
  }
}

# ============================================================================
# Supply shapes that the top can touch
# ============================================================================

# Every supply shape on a layer that the abstract names lies inside a pin of
# its net or inside an obstruction of its layer.
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} continue
  lappend obstruction([[$box getTechLayer] getName]) [rectangle $box 0 0]
}
foreach name $nets {
  array unset count
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set shape [rectangle $box $dx $dy]
      incr count($layer,shapes)
      if {[info exists abstract($name,$layer)] && [inside $shape $abstract($name,$layer)]} {
        incr count($layer,pin)
      } elseif {[info exists obstruction($layer)] && [inside $shape $obstruction($layer)]} {
        incr count($layer,obstructed)
      } else {
        incr count($layer,open)
      }
    }
  }
  foreach layer [lsort -unique [lmap key [array names count] {lindex [split $key ,] 0}]] {
    foreach kind {pin obstructed open} {
      if {![info exists count($layer,$kind)]} { set count($layer,$kind) 0 }
    }
    puts [format "readback supply %-4s %-3s %5d shapes: %5d in pins, %5d obstructed, %d open" $name $layer \
      $count($layer,shapes) $count($layer,pin) $count($layer,obstructed) $count($layer,open)]
    if {$count($layer,open)} {
      puts "FAIL supply pins: $count($layer,open) $name shapes on $layer are neither pin nor obstruction"
      set failed 1
    }
  }
}

puts [expr {$failed ? "FAIL supply pins of [file tail $::env(HANDOFF_LEF)]" : "PASS supply pins of [file tail $::env(HANDOFF_LEF)]"}]
exit $failed
