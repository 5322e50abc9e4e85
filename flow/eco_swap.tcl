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

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Margins in ps. The swap does not move a wire, so the extracted
# parasitics stay valid and no margin covers rerouting, and the misses are
# judged as sign-off judges them. setup_margin is the floor that a hold
# swap must leave; setup_target is the slack at SS that the setup swaps
# work towards, so that the block keeps the margin of release 1.1 (+20.2
# ps) where a detailed route took a long net to a slower layer (run 24:
# net8818 of u_tx_even_q's address went on M5 for 94 um, where release
# 1.1 had it on M7, and lost 18 ps).
set setup_margin 2.0
set setup_target [setting ECO_SETUP_TARGET 22.0]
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

# A database that meets every corner still goes through the setup target
# and the leakage swaps below; each section does nothing where it has
# nothing to do. (Up to run 27 such a database was copied here, so run 27
# kept +11.9 ps of setup at SS and all its SLVT cells.)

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

# ============================================================================
# Port-register skew: faster clock cells above late port registers
# ============================================================================

# Sign-off holds every core_clk port register within 50 ps of the mean
# register arrival at SS. A gate that the tree hung one buffer lower than
# its neighbours can land past that after routing (run 33: the operand
# gate of TX lane 7 in group 2 behind a leaf buffer of its own, its eight
# registers 53.4 ps after the mean). Each late port register's clock
# cells, from the register up, take the faster flavour while every
# register below the cell arrives at least port_floor ps after the mean,
# so that no register that is near the mean moves. The swaps stop once
# the latest port register lies port_target ps or less after the mean.
set port_limit  50.0
set port_target 40.0
set port_floor  20.0

proc core_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc arrival_mean {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A register whose data input comes from an input port or whose output
# reaches an output port. Clock, reset and scan ports are left out.
proc is_port_register {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ([$iterm isInputSignal] && $pin_name ne "D")} {
      continue
    }
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[get_property -quiet $start direction] eq "input"
            && [get_name $start] ni {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}} {
          return 1
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        if {[get_property -quiet $end direction] eq "output"} {
          return 1
        }
      }
    }
  }
  return 0
}

# Registers below a clock cell, through buffers and clock gates
proc clock_sinks {inst} {
  set sinks {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell  [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set below [$load getInst]
        set master [[$below getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend cells $below
        } elseif {[[$below getMaster] isSequential]} {
          lappend sinks "[string map {\\ ""} [$below getName]]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $sinks
}

# The buffers and clock gates above a register, nearest first
proc clock_drivers {inst} {
  set drivers {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      break
    }
    lappend drivers $cell
  }
  return $drivers
}

set port_swaps 0
set arrivals [core_arrivals]
set mean [arrival_mean $arrivals]
set late {}
dict for {pin ps} $arrivals {
  if {$ps > $mean + $port_target} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} [file dirname $pin]]]
    if {$inst ne "NULL" && [is_port_register $inst]} {
      lappend late [list $ps $inst]
    }
  }
}
set port_worst [expr {[llength $late] ? [lindex [lsort -real -decreasing -index 0 $late] 0 0] - $mean : 0.0}]
puts [format "eco: %d core_clk port registers over %.0f ps after the mean at SS, latest %.1f ps" \
  [llength $late] $port_target $port_worst]
foreach item [lsort -real -decreasing -index 0 $late] {
  set inst [lindex $item 1]
  set pin "[string map {\\ ""} [$inst getName]]/CLK"
  foreach cell [clock_drivers $inst] {
    if {[dict get $arrivals $pin] <= $mean + $port_target} {
      break
    }
    set below [clock_sinks $cell]
    set earliest [tcl::mathfunc::min {*}[lmap sink $below {
      expr {[dict exists $arrivals $sink] ? [dict get $arrivals $sink] : 1e9}
    }]]
    if {$earliest < $mean + $port_floor} {
      break
    }
    set master [[$cell getMaster] getName]
    if {[flavour $master] ne "L"} {
      continue
    }
    set faster [twin $master SL]
    if {$faster eq ""} {
      continue
    }
    $cell swapMaster $faster
    incr port_swaps
    set arrivals [core_arrivals]
    set mean [arrival_mean $arrivals]
    puts [format "eco: %s to %s over %d registers, %s at %.1f ps after the mean" \
      [$cell getName] [$faster getName] [llength $below] $pin [expr {[dict get $arrivals $pin] - $mean}]]
  }
}
set port_worst 0.0
foreach item $late {
  set pin "[string map {\\ ""} [[lindex $item 1] getName]]/CLK"
  set port_worst [expr {max($port_worst, [dict get $arrivals $pin] - $mean)}]
}
puts [format "eco: %d port-register clock cells to SLVT, latest of those port registers %.1f ps after the mean at SS" \
  $port_swaps $port_worst]
if {$port_worst > $port_limit} {
  utl::error FLW 966 "eco: a core_clk port register still arrives [format %.1f $port_worst] ps after the mean, over $port_limit ps"
}

# The resizer's swap move alone: no buffer, no sizing, no pin swap. It
# works on the flow SDC, and the sign-off sessions judge what it leaves.
if {[eco_worst $before setup] < $setup_target} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_target -skip_last_gasp \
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
puts "eco: $swapped_hold cells to the slower flavour for hold, $refused refused for setup"

# ============================================================================
# Leakage: slower flavour where setup has room
# ============================================================================

# An SLVT cell leaks several times what its LVT twin does (run 24: 2,850
# SLVT cells, 4.3% of the cells, gave 0.18 of the 1.04 mW of standard-cell
# leakage at SS). The repairs before routing chose the faster flavour from
# estimated wires; each data cell whose paths at SS still keep
# recover_floor ps with the slower flavour takes it. Clock-network cells
# (which move arrivals), flops, spares and the cfg_clk balance row are left
# alone. A slower data cell only adds delay, so hold can only gain; the
# sign-off sessions after the swaps judge them (recovery_cost), and every
# swap of this section is undone if they cost a figure.

# The figures before this section, against which it is judged.
if {$stale} {
  write_routed_with_swaps [swapped_cells] $trial_odb
  set figures [eco_signoff_figures hold $trial_odb $spef]
  set stale 0
}
set pre_recovery $figures

# The leakage swaps are kept only if no figure gets a miss that it did not
# have, no limit count rises, and setup at each corner stays at or above
# the lower of its value before them and setup_target.
proc recovery_cost {pre post target} {
  set costs {}
  dict for {key value} $post {
    set old [dict get $pre $key]
    switch -glob -- $key {
      balance {
        if {$value != $old} { lappend costs "$key $old to $value" }
      }
      setup_* {
        if {$value < min($old, $target)} { lappend costs "$key $old to $value" }
      }
      hold_* {
        if {$value < min($old, 0.0)} { lappend costs "$key $old to $value" }
      }
      default {
        if {$value > $old} { lappend costs "$key $old to $value" }
      }
    }
  }
  return $costs
}

set recover_floor [setting ECO_RECOVER_FLOOR 40.0]
set recover_room  [setting ECO_RECOVER_ROOM 20.0]
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# Worst setup slack in ps of the paths through a cell's output pins, under
# the flow SDC (get_property gives it in the SDC's unit).
proc pin_setup_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# Candidates: combinational core cells in SLVT with a connected output.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[flavour [$master getName]] ne "SL" || [$master getType] ne "CORE" || [$master isSequential]
      || [string match spare_* $name] || [string match cfg_balance_* $name] || [clock_cell $inst]} {
    continue
  }
  set slower [twin [$master getName] L]
  if {$slower eq ""} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $pins]} {
    lappend candidates $inst $pins $master $slower
  }
}
# A swap one at a time took about a second of retiming (2,525 candidates
# on run 24's database), so the swaps go in one batch: every candidate whose
# paths have recover_floor + recover_room ps takes the slower flavour, and
# each round then gives the faster flavour back to every swapped cell on a
# path left under recover_floor. A path under the floor has each of its
# cells under the floor, so a round puts the whole path back as it was.
set recovered [dict create]
foreach {inst pins master slower} $candidates {
  if {[pin_setup_slack $pins] >= $recover_floor + $recover_room} {
    $inst swapMaster $slower
    dict set recovered [$inst getName] [list $inst $pins $master]
  }
}
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set back {}
  dict for {name entry} $recovered {
    lassign $entry inst pins master
    if {[pin_setup_slack $pins] < $recover_floor} {
      lappend back $name
    }
  }
  puts "eco: leakage round $round, [dict size $recovered] cells in LVT, [llength $back] back to SLVT"
  if {[llength $back] == 0} {
    break
  }
  foreach name $back {
    lassign [dict get $recovered $name] inst pins master
    $inst swapMaster $master
    dict unset recovered $name
    incr undone
  }
}
if {[llength $back]} {
  utl::error FLW 965 "eco: the leakage swaps still leave paths under $recover_floor ps after five rounds"
}
puts "eco: [dict size $recovered] of [expr {[llength $candidates] / 4}] SLVT cells to LVT for leakage, $undone given back for setup under $recover_floor ps"
set recovered [concat {*}[dict values [dict map {name entry} $recovered {list $name [[lindex $entry 2] getName]}]]]

if {[llength $recovered]} {
  write_routed_with_swaps [swapped_cells] $trial_odb
  set figures [eco_signoff_figures recovery $trial_odb $spef]
  set costs [recovery_cost $pre_recovery $figures $setup_target]
  if {[llength $costs]} {
    puts "eco: the leakage swaps cost [join $costs {, }]; all [expr {[llength $recovered] / 2}] are undone"
    foreach {name master} $recovered {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    set figures $pre_recovery
  }
}
file delete -force $trial_odb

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
