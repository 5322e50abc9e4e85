# ============================================================================
# spares_bad_island.tcl : the island nearest the core centre removed
# ============================================================================
# expect: reach

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
set nearest ""
set nearest_distance 1e18
dict for {island members} $islands {
  lassign [[lindex $members 0] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $nearest_distance} {
    set nearest $island
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "no spare islands in $::env(CHECK_ODB)"
}

foreach suffix {high low} {
  [$block findNet spare_${nearest}_$suffix] setDoNotTouch 0
}
foreach inst [dict get $islands $nearest] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
foreach suffix {high low} {
  set net [$block findNet spare_${nearest}_$suffix]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "island $nearest removed"

write_db $::env(BAD_ODB)
