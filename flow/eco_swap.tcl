# ============================================================================
# eco_swap.tcl : repair of the routed database by threshold-voltage swaps
# ============================================================================

# The LVT and SLVT flavours of a cell share one layout: the same outline,
# pins and obstructions, only the implant differs. A swap between them keeps
# every wire, so this repair needs no routing and finishes in minutes. It
# cannot add a buffer or resize a cell. Setup misses take the faster flavour
# and hold misses the slower one, and each swap is kept only where the
# other check keeps its margin. Misses are read as sign-off reads them, one
# mode at one corner a session (eco_signoff_figures); this session's own
# timer, under the flow SDC, only picks and screens the swaps.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_extract.tcl]
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# 5_route.sdc already counts the port delays from the built tree.
set_propagated_clock [all_clocks]

# Margins in ps. The swap does not move a wire, so the extracted
# parasitics stay valid and no margin covers rerouting, and the misses are
# judged as sign-off judges them.
set setup_margin 2.0
set hold_margin  1.0

# ============================================================================
# Extraction
# ============================================================================

set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_extract $spef
set before [eco_signoff_figures before $::env(RESULTS_DIR)/5_route.odb $spef $hold_margin]

# extract_parasitics drops the router's patches (the M2 pads that meet the
# minimum area at stacked vias, among others), so the database of this
# session is never written: the swaps are applied to a fresh copy of the
# routed database, for the sign-off sessions and at the end (see Result).
proc write_routed_with_swaps {swaps odb} {
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $::env(RESULTS_DIR)/5_route.odb
  set block [[$fresh getChip] getBlock]
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set target [$fresh findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
      utl::error FLW 962 "eco: cannot swap $name to $master in the routed database"
    }
    $inst swapMaster $target
  }
  odb::write_db $fresh $odb
  odb::dbDatabase_destroy $fresh
  puts "eco: [expr {[llength $swaps] / 2}] swaps applied to the routed database, written as [file tail $odb]"
}

if {![eco_signoff_miss $before]} {
  puts "eco: nothing to repair, the routed database is kept"
  write_routed_with_swaps {} $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# ============================================================================
# Snapshot
# ============================================================================

proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} name
  return $name
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# The other flavour's master, or "" if the library has none.
proc twin {master_name vt} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt"]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] $x $y [$inst getOrient]]
  }
  return $cells
}

set cells_before [snapshot]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# cells whose master differs from the routed database's, with the new one
proc swapped_cells {} {
  set swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {$now ne [dict get $::masters_before $name]} {
      lappend swaps $name $now
    }
  }
  return $swaps
}

# ============================================================================
# Setup: faster flavour
# ============================================================================

# odb tells the global router of every swapped master, and the router
# fails (signal 11 in GlobalRouter::addDirtyNet) unless its incremental
# mode is open. It is never closed: no net is routed again.
global_route -start_incremental

# ============================================================================
# Clock balance: faster cfg_clk balance buffers
# ============================================================================

# post_cts.tcl delays cfg_clk by a row of balance buffers at its port, so
# that it arrives with core_clk. After routing and extraction cfg_clk can
# arrive late (run 18: 15.9 ps at SS against the 15 ps of make
# check-port-clock). Each balance buffer taken to SLVT, from the port on,
# takes about 2.8 ps off every cfg_clk register (runs/12_routed.rst), until
# the two means lie within half the limit.
set balance_target [expr {$::eco_balance_limit / 2}]
proc balance_buffers {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm cfg_clk] getNet]
  set row {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match cfg_balance_* [$inst getName]]} {
        lappend row $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $row
}
set balance_swaps 0
set balance [eco_balance]
foreach inst [balance_buffers] {
  if {$balance <= $balance_target} {
    break
  }
  set master [[$inst getMaster] getName]
  if {[flavour $master] ne "L"} {
    continue
  }
  set faster [twin $master SL]
  if {$faster eq ""} {
    continue
  }
  $inst swapMaster $faster
  incr balance_swaps
  set balance [eco_balance]
  puts "eco: [$inst getName] to [$faster getName], cfg_clk $balance ps from core_clk"
}
puts "eco: $balance_swaps cfg_clk balance buffers to SLVT, cfg_clk $balance ps from core_clk at SS"

# The resizer's swap move alone: no buffer, no sizing, no pin swap. It
# works on the flow SDC, and the sign-off sessions judge what it leaves.
if {[eco_worst $before setup] < $setup_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
}

# ============================================================================
# Hold: slower flavour
# ============================================================================

# Worst setup slack in ps at the slow corner of the paths through a cell,
# under the flow SDC.
proc setup_through {inst cell} {
  if {[[$inst getMaster] isSequential]} {
    set ends [concat [find_timing_paths -from $cell -path_delay max -corner slow -group_path_count 1] \
      [find_timing_paths -to $cell -path_delay max -corner slow -group_path_count 1]]
  } else {
    set ends [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
      -path_delay max -corner slow -group_path_count 1]
  }
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

# The hold paths under the margin come from the sign-off sessions, with
# their cells. The balance swaps above move every cfg_clk crossing, so the
# sessions are run again on a copy of the routed database with the swaps so
# far, and again after each round that swaps.
set trial_odb $::env(RESULTS_DIR)/5_4_eco_trial.odb
set figures $before
set stale [expr {[llength [swapped_cells]] > 0}]
set tried [dict create]
set swapped_hold 0
set refused 0
for {set round 1} {$round <= 3} {incr round} {
  if {$stale} {
    write_routed_with_swaps [swapped_cells] $trial_odb
    set figures [eco_signoff_figures round$round $trial_odb $spef $hold_margin]
    set stale 0
  }
  set changed 0
  foreach path $::eco_paths {
    lassign $path slack endpoint names
    foreach name $names {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 964 "eco: $name of the hold path to $endpoint is not in the database"
      }
      set master [[$inst getMaster] getName]
      if {[flavour $master] ne "SL"} {
        continue
      }
      set slower [twin $master L]
      if {$slower eq ""} {
        continue
      }
      $inst swapMaster $slower
      if {[setup_through $inst [get_cells $name]] < $setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr refused
        continue
      }
      incr swapped_hold
      incr changed
    }
  }
  puts "eco: hold round $round swapped $changed cells to LVT"
  if {$changed == 0} {
    break
  }
  set stale 1
}
file delete -force $trial_odb
puts "eco: $swapped_hold cells to the slower flavour for hold, $refused refused for setup"

# ============================================================================
# The layout must be unchanged
# ============================================================================

set cells_after [snapshot]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 960 "eco: the swap changed the number of cells from [dict size $cells_before] to [dict size $cells_after]"
}
set swaps 0
dict for {name shape} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $shape} {
    utl::error FLW 961 "eco: $name changed its footprint or place, which needs routing"
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr swaps
  }
}
puts "eco: $swaps cells changed flavour, no cell moved or changed its footprint"

set swaps [swapped_cells]
set out [open $::env(REPORTS_DIR)/5_4_eco_swaps.txt w]
foreach {name now} $swaps {
  puts $out "$name [dict get $masters_before $name] $now"
}
close $out

# ============================================================================
# Result
# ============================================================================

# The wires are those of the routed database, so its extraction still holds.
write_routed_with_swaps $swaps $::env(RESULTS_DIR)/6_1_fill.odb
if {$stale} {
  set figures [eco_signoff_figures after $::env(RESULTS_DIR)/6_1_fill.odb $spef]
} else {
  eco_print_figures after $figures
}
puts "eco: after the swaps, [expr {[eco_signoff_miss $figures] ? "a sign-off corner still misses" : "every sign-off corner is met"}]"
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
