# ============================================================================
# check_layout.tcl : macro legality and supply connections
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set failures 0

proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail macro "no macro in [file tail $::env(CHECK_ODB)]"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    fail macro "$name is off the manufacturing grid at ($x, $y)"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail macro "$name is rotated ([$inst getOrient])"
  }
  if {![$inst isFixed]} {
    fail macro "$name is not fixed ([$inst getPlacementStatus])"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro "[$first getName] overlaps [$second getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin must sit on a net of its own kind. The grid's shapes must
# connect, cells aside, since global placement leaves them off the rows.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail supply "no net $net_name"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail supply "check_power_grid on $net_name: $message"
  }
}

if {$failures} {
  puts "layout checks: $failures failures"
  exit 1
}
puts "PASS layout: [llength $macros] macros legal, supplies connected"
