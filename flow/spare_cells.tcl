# ============================================================================
# spare_cells.tcl : spare-cell islands for metal-only fixes
# ============================================================================

# Sourced as PRE_RESIZE_TCL, after global placement and scan stitching and
# before the placement repair, so the repairs, the tree and detailed
# placement all work around the islands. The spares stay off the chains
# because scan_stitch.tcl has already collected the scan flops.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Island contents
# ============================================================================

# Two abutting rows of cells. The combinational inputs (17 pins) hang on the
# island's high tie and the flop's and clock gate's inputs (7 pins) on its
# low tie, so both clock pins stay low. SDFHx1 and ICGx2 are the scan flop
# and clock gate of the design. XOR2x2 is narrower than XOR2x1.
#   role     master                row  tie
set island_cells {
  tie_high TIEHIx1_ASAP7_75t_L    0    -
  tie_low  TIELOx1_ASAP7_75t_L    0    -
  inv_0    INVx2_ASAP7_75t_L      0    high
  inv_1    INVx2_ASAP7_75t_L      0    high
  buf      BUFx2_ASAP7_75t_L      0    high
  nand     NAND2x1_ASAP7_75t_L    0    high
  nor      NOR2x1_ASAP7_75t_L     0    high
  aoi      AOI21x1_ASAP7_75t_L    0    high
  oai      OAI21x1_ASAP7_75t_L    0    high
  xor_0    XOR2x2_ASAP7_75t_L     1    high
  xor_1    XOR2x2_ASAP7_75t_L     1    high
  flop     SDFHx1_ASAP7_75t_L     1    low
  gate     ICGx2_ASAP7_75t_L      1    low
}

set row_widths {0 0 1 0}
foreach {role master_name row tie} $island_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "No master $master_name for spare $role"
  }
  dict incr row_widths $row [$master getWidth]
}
set island_width [tcl::mathfunc::max {*}[dict values $row_widths]]

# ============================================================================
# Free row spans
# ============================================================================

# Rows are indexed by their y. Each row's free spans leave out fixed cells
# (taps) and the islands already placed.
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Orientation of the row segment at y holding [x0, x1), or "" if none
# holds it or a taken span overlaps it.
proc spare_row_free {y x0 x1} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment lx ux row_orient
    if {$x0 >= $lx && $x1 <= $ux} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $::spare_taken $y]} {
    return $orient
  }
  foreach span [dict get $::spare_taken $y] {
    lassign $span lx ux
    if {$x0 < $ux && $x1 > $lx} {
      return ""
    }
  }
  return $orient
}
set ::spare_rows  $rows
set ::spare_taken $taken

# Nearest legal place of an island to a target, searched outward by row
# pair and by site, within a window of half the island pitch.
proc spare_site {target_x target_y window} {
  set best {}
  set best_distance 1e18
  set ys [lsort -integer [dict keys $::spare_rows]]
  set step $::spare_site_width
  foreach y $ys {
    if {abs($y - $target_y) > $window || ![dict exists $::spare_rows [expr {$y + $::spare_row_height}]]} {
      continue
    }
    set start [expr {round(($target_x - $::spare_island_width / 2.0) / $step) * $step}]
    for {set offset 0} {$offset <= $window} {incr offset $step} {
      foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        set distance [expr {abs($x + $::spare_island_width / 2.0 - $target_x) + abs($y - $target_y)}]
        if {$distance >= $best_distance} {
          continue
        }
        set x1 [expr {$x + $::spare_island_width}]
        set lower [spare_row_free $y $x $x1]
        set upper [spare_row_free [expr {$y + $::spare_row_height}] $x $x1]
        if {$lower ne "" && $upper ne ""} {
          set best [list $x $y $lower $upper]
          set best_distance $distance
        }
      }
      if {$offset > $best_distance} {
        break
      }
    }
  }
  return $best
}
set ::spare_site_width   $site_width
set ::spare_row_height   $row_height
set ::spare_island_width $island_width

# ============================================================================
# Island places
# ============================================================================

# Islands stand on a diamond lattice: rows of islands a pitch apart, and
# islands two pitches apart within a row, shifted by a pitch every second
# row. No point is then further than one pitch from a lattice point
# (Manhattan). The pitch sets the count, about 1% of the placed cells.
# Points on an SRAM move to the nearest free rows; coverage is then sampled
# on the rows every 2 um, and an island is added at the worst sample until
# every sample lies within the design reach. The 25 um of the specification
# keeps 3 um for the sampling.
set pitch  [expr {round(20.0 * $dbu)}]
set reach  [expr {round(22.0 * $dbu)}]
set window [expr {$pitch / 2}]

set ::spare_islands {}
proc spare_add {place} {
  lassign $place x y lower upper
  lappend ::spare_islands $place
  foreach row_y [list $y [expr {$y + $::spare_row_height}]] {
    dict lappend ::spare_taken $row_y [list $x [expr {$x + $::spare_island_width}]]
  }
}

set lattice_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set shift [expr {($lattice_row % 2) * $pitch}]
  for {set x [expr {[$core xMin] + $pitch / 2 + $shift}]} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    set place [spare_site $x $y $window]
    if {[llength $place]} {
      spare_add $place
    }
  }
  incr lattice_row
}
set lattice_islands [llength $::spare_islands]

# Coverage samples on every eighth row
set samples {}
set sample_step [expr {round(2.0 * $dbu)}]
set row_ys [lsort -integer [dict keys $rows]]
for {set index 0} {$index < [llength $row_ys]} {incr index 8} {
  set y [lindex $row_ys $index]
  foreach segment [dict get $rows $y] {
    lassign $segment lx ux
    for {set x $lx} {$x < $ux} {incr x $sample_step} {
      lappend samples [list $x $y]
    }
    lappend samples [list $ux $y]
  }
}

proc spare_distance {x y place} {
  lassign $place ix iy
  set ux [expr {$ix + $::spare_island_width}]
  set uy [expr {$iy + 2 * $::spare_row_height}]
  set dx [expr {$x < $ix ? $ix - $x : ($x > $ux ? $x - $ux : 0)}]
  set dy [expr {$y < $iy ? $iy - $y : ($y > $uy ? $y - $uy : 0)}]
  return [expr {$dx + $dy}]
}

set nearest {}
foreach sample $samples {
  set best 1e18
  foreach place $::spare_islands {
    set best [expr {min($best, [spare_distance {*}$sample $place])}]
  }
  lappend nearest $best
}

set added 0
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach} {
    break
  }
  set index [lsearch -exact $nearest $worst]
  set place [spare_site {*}[lindex $samples $index] $window]
  if {![llength $place]} {
    utl::error FLW 961 "No free place for a spare island near [lindex $samples $index]"
  }
  spare_add $place
  incr added
  set updated {}
  foreach sample $samples distance $nearest {
    lappend updated [expr {min($distance, [spare_distance {*}$sample $place])}]
  }
  set nearest $updated
}

# ============================================================================
# Island cells
# ============================================================================

# Islands are numbered by x, and by y at equal x. The cells are FIRM, so
# legalization moves other cells around them, and dont_touch, so no repair
# resizes, buffers or removes them. The flop is left without dont_touch,
# because the tree builder stops (ODB-0370) on a dont_touch flop. Its clock
# and data pins are tied, so no repair or tree step has a path through it.
set ::spare_islands [lsort -integer -index 0 [lsort -integer -index 1 $::spare_islands]]
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# Generated by flow/spare_cells.tcl: island instance master x y orient (dbu)"
set number 0
set total_area 0
set spares {}
set spares_nets {}
foreach place $::spare_islands {
  lassign $place base_x base_y lower upper
  set label [format %02d $number]
  set ties [dict create \
    high [odb::dbNet_create $block spare_${label}_high] \
    low  [odb::dbNet_create $block spare_${label}_low]]
  set cursor [dict create 0 $base_x 1 $base_x]
  set cells {}
  foreach {role master_name row tie} $island_cells {
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master spare_${label}_$role]
    set x      [dict get $cursor $row]
    set y      [expr {$base_y + $row * $row_height}]
    $inst setOrient [expr {$row == 0 ? $lower : $upper}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set cursor $row [expr {$x + [$master getWidth]}]
    incr total_area [expr {[$master getWidth] * [$master getHeight]}]
    lappend cells [list $inst $tie]
    puts $listing "$label [$inst getName] $master_name $x $y [$inst getOrient]"
  }
  foreach entry $cells {
    lassign $entry inst tie
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$tie eq "-" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect [dict get $ties [expr {[$mterm getName] eq "H" ? "high" : "low"}]]
      } elseif {$tie ne "-" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $ties $tie]
      }
    }
  }
  lappend spares {*}[lmap entry $cells {lindex $entry 0}]
  lappend spares_nets {*}[dict values $ties]
  incr number
}
close $listing

# global_connect skips a dont_touch instance, so the supplies go first
global_connect
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spares_nets {
  $net setDoNotTouch 1
}
utl::info FLW 962 [format "Spare cells: %d islands (%d on the lattice, %d added for reach), %d cells, %.1f um2" \
  $number $lattice_islands $added [expr {$number * [llength $island_cells] / 4}] [expr {$total_area / double($dbu * $dbu)}]]
