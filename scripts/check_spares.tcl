# ============================================================================
# check_spares.tcl : spare-cell islands of a placed database
# ============================================================================
# Run in openroad with CHECK_ODB (database), SPARES_LISTING (the flow's
# spare_cells.txt), CHAINS (chain listing) and, for the hand-off,
# SPARES_REPORT (list of spares by island to write).

set reach_limit 25.0
set share_low   0.9
set share_high  1.5
set failures    0

proc cannot_run {message} {
  puts "spares ERROR: $message"
  exit 2
}

proc fail {rule message} {
  incr ::failures
  incr ::rule_failures($rule)
  if {$::rule_failures($rule) <= 5} {
    puts "FAIL $rule: $message"
  }
}

foreach name {CHECK_ODB SPARES_LISTING CHAINS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    cannot_run "$name does not name a file"
  }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  cannot_run "$::env(CHECK_ODB) does not read: $message"
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Cells
# ============================================================================

# Taps, fill and decaps carry no logic. They are left out of the placed
# cells, as in the SLVT share, and out of the reach, since no fix is made
# in them. Tie cells of the logic stay in both.
proc physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set placed 0
set logic {}
set spares {}
set islands {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  incr placed
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend logic $inst
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z_0-9]+)$} $name -> island role]} {
    fail naming "$name does not read as spare_ISLAND_ROLE"
    continue
  }
  lappend spares $inst
  dict lappend islands $island $inst
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $spares]} {
  fail count "no spare cells in $::env(CHECK_ODB)"
}

# ============================================================================
# Count
# ============================================================================

set share [expr {$placed ? 100.0 * [llength $spares] / $placed : 0.0}]
if {$share < $share_low || $share > $share_high} {
  fail count [format "%d spares are %.2f%% of %d placed cells, outside %.1f%% to %.1f%%" \
    [llength $spares] $share $placed $share_low $share_high]
}

# ============================================================================
# Islands, ties and outputs
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set boxes {}
set kinds {}
dict for {island members} $islands {
  set ties {}
  set lx 1e18
  set ly 1e18
  set ux -1e18
  set uy -1e18
  foreach inst $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
    set master_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*$} $master_name {} kind
    dict incr kinds $kind
    if {[string match TIE* $master_name]} {
      lappend ties $inst
    }
  }
  dict set boxes $island [list $lx $ly $ux $uy]
  set tie_masters [lsort [lmap tie $ties {string range [[$tie getMaster] getName] 0 4}]]
  if {$tie_masters ne {TIEHI TIELO}} {
    fail ties "island $island has tie cells '$tie_masters', not one TIEHI and one TIELO"
  }

  foreach inst $members {
    set is_tie [expr {$inst in $ties}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        fail clock "$pin is on clock net [$net getName]"
      }
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          if {$is_tie} {
            fail ties "$pin drives nothing"
          }
          continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength [$net getBTerms]]} {
          fail outputs "$pin drives port net [$net getName]"
        }
        foreach load $loads {
          set load_inst [$load getInst]
          if {!$is_tie} {
            fail outputs "$pin drives [$load_inst getName]/[[$load getMTerm] getName]"
          } elseif {$load_inst ni $members} {
            fail ties "$pin drives [$load_inst getName], outside island $island"
          }
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || $driver ni $ties} {
          fail ties "$pin is not tied to a tie cell of island $island"
        }
      }
    }
  }
}

# ============================================================================
# Chains, dont_touch and placement
# ============================================================================

set stream [open $::env(CHAINS)]
set chained 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\d+ \d+ \S+ (\S+)$} $line -> name]} {
    incr chained
    if {[string match spare_* $name]} {
      fail chains "$name is on a scan chain"
    }
  }
}
close $stream
if {$chained == 0} {
  fail chains "no chain members in $::env(CHAINS)"
}

# The spare flop stays free of dont_touch, which stops the tree builder.
# Every other spare and every tie net keeps it.
foreach inst $spares {
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    fail dont_touch "[$inst getName] has lost its dont_touch"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail placement "[$inst getName] is [$inst getPlacementStatus], not fixed in place"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [string match TIE* [[$inst getMaster] getName]] && ![$net isDoNotTouch]} {
      fail dont_touch "tie net [$net getName] has lost its dont_touch"
    }
  }
}

# Each spare against the place that the flow gave it
set stream [open $::env(SPARES_LISTING)]
set listed {}
foreach line [split [read $stream] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> island name master x y orient]} {
    cannot_run "$::env(SPARES_LISTING): cannot read '$line'"
  }
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail placement "$name of island $island is missing"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [list $master $x $y $orient]} {
    fail placement "$name is $now, placed as $master $x $y $orient"
  }
}
close $stream
foreach inst $spares {
  if {![dict exists $listed [$inst getName]]} {
    fail placement "[$inst getName] is not in $::env(SPARES_LISTING)"
  }
}

# Rows, sites and overlaps
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach inst $spares {
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows [$box yMin]]} {
    foreach row [dict get $rows [$box yMin]] {
      lassign $row lx ux orient site
      if {[$box xMin] >= $lx && [$box xMax] <= $ux && ([$box xMin] - $lx) % $site == 0 && [$inst getOrient] eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    fail legal "[$inst getName] is not on a row's sites in the row's orientation"
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span lx ux other
    if {$other ne $inst && $lx < [$box xMax] && $ux > [$box xMin]} {
      fail legal "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Reach
# ============================================================================

# Manhattan distance from each logic cell's centre to the nearest island box
set box_list [dict values $boxes]
set worst 0.0
set worst_cell ""
foreach inst $logic {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best 1e18
  foreach island_box $box_list {
    lassign $island_box lx ly ux uy
    set distance [expr {($x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)) + ($y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0))}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
set worst [expr {$worst / $dbu}]
if {[llength $box_list] && $worst > $reach_limit} {
  fail reach [format "%s lies %.1f um from the nearest island, the limit is %.0f um" $worst_cell $worst $reach_limit]
}

# ============================================================================
# Report
# ============================================================================

puts [format "spares: %d islands, %d cells (%.2f%% of %d placed), %.1f um2, reach %.1f um (%s)" \
  [dict size $islands] [llength $spares] $share $placed $spare_area $worst $worst_cell]
puts "spares: kinds [join [lmap {kind count} [lsort -stride 2 $kinds] {format %s=%d $kind $count}] { }]"

if {[info exists ::env(SPARES_REPORT)] && $::env(SPARES_REPORT) ne "" && $failures == 0} {
  set report [open $::env(SPARES_REPORT) w]
  puts $report "# Generated by scripts/check_spares.tcl from $::env(CHECK_ODB)"
  puts $report [format "# %d islands, %d spare cells (%.2f%% of %d placed cells), %.1f um2, every logic cell within %.1f um (Manhattan) of an island" \
    [dict size $islands] [llength $spares] $share $placed $spare_area $worst]
  puts $report "# Inputs are tied to the island's own TIEHI (net spare_NN_high) or TIELO (spare_NN_low); outputs are open."
  puts $report "# Coordinates in um, lower left corner of the cell."
  puts $report [format "%-6s %-22s %-22s %9s %9s %-6s %s" island instance master x y orient tie]
  dict for {island members} $islands {
    lassign [dict get $boxes $island] lx ly ux uy
    puts $report [format "# island %s box %.3f %.3f %.3f %.3f" $island [expr {$lx / $dbu}] [expr {$ly / $dbu}] [expr {$ux / $dbu}] [expr {$uy / $dbu}]]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      lassign [$inst getLocation] x y
      set tie "-"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set tie [lindex [split [[$iterm getNet] getName] _] end]
        }
      }
      puts $report [format "%-6s %-22s %-22s %9.3f %9.3f %-6s %s" $island [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] $tie]
    }
  }
  close $report
  puts "spares: report $::env(SPARES_REPORT)"
}

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "PASS spares: every island tied, open, unchained, kept in place and within $reach_limit um of every logic cell"
