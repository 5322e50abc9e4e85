# ============================================================================
# handoff_lef.tcl : abstract of the block for the top-level floorplan
# ============================================================================

if {![file isfile $::env(HANDOFF_ODB)]} {
  puts "ERROR: missing input $::env(HANDOFF_ODB)"
  exit 1
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ============================================================================
# Supply pins
# ============================================================================

# The database's own supply pins go into the abstract unchanged: every M9
# strap of both nets (flow/supply_pins.tcl). M8 carries the mesh under them
# and stays obstructed, so that the top joins the block on M9 only, where
# the block's drop figure feeds it.
set pin_layer M9
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} { incr shapes }
    }
  }
  puts "[$bterm getName]: $shapes pin shapes on $pin_layer"
  if {$shapes == 0} {
    puts "ERROR: supply [$bterm getName] has no pin on $pin_layer"
    exit 1
  }
  lappend supplies [$bterm getName]
}
if {![info exists supplies]} {
  puts "ERROR: $::env(HANDOFF_ODB) has no supply port"
  exit 1
}

# ============================================================================
# Abstract
# ============================================================================

# Every occupied layer is obstructed over the whole outline, and M9 is then
# freed again, because on it only the supply pins remain.
set raw $::env(HANDOFF_WORK)/iseran_fec.bloated.lef
write_abstract_lef -bloat_occupied_layers $raw

set handle [open $raw]
set lines [split [read $handle] \n]
close $handle
set kept {}
set obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
  if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
  if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer eq $pin_layer}]
  }
  if {$obstruction && $skip} continue
  lappend kept $line
}

set lef $::env(HANDOFF_DIR)/iseran_fec.lef
set handle [open $lef w]
puts -nonewline $handle [join $kept \n]
close $handle

# ============================================================================
# Read back
# ============================================================================

read_lef $lef
set master [[ord::get_db] findMaster iseran_fec]
set die    [$block getDieArea]
set pins   [expr {$master eq "NULL" ? 0 : [llength [$master getMTerms]]}]
puts "iseran_fec.lef: [file size $lef] bytes, $pins pins of [llength [$block getBTerms]] ports"
if {$pins == 0 || $pins != [llength [$block getBTerms]]} {
  puts "ERROR: $lef reads back with $pins pins"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "ERROR: $lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
  exit 1
}
if {[llength [$master getObstructions]] == 0} {
  puts "ERROR: $lef has no obstruction"
  exit 1
}
