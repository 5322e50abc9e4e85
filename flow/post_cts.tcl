# ============================================================================
# post_cts.tcl : SRAM clocks, cfg_clk balance and repair after the tree
# ============================================================================

global sram_clock_pins
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree's nets are routed with double spacing, and run 20's extracted
# clock arrivals lay 15.6 ps (core_clk) and 8.8 ps (cfg_clk) below the
# estimate with M5's resistance and capacitance, so the balance of cfg_clk
# against core_clk moved by 6.9 ps once routed. With M6's values the
# estimate lies 4.3 and 6.4 ps above. The tree is built with M5's values,
# and the balancing and repairs below use M6's.
set_wire_rc -clock -layer M6

# ============================================================================
# Leaf buffers
# ============================================================================

# The tree builder moves each clock gate to the centre of its registers and
# steps its branch points off the SRAMs to the nearest macro edge. A group
# whose registers lie on both sides of an SRAM so had its leaf buffers on
# the far edge: in run 14 two leaves of u_regs.g_counter[11] drove 6 and 10
# flops 45 um away over M2 and M3, whose clock pins saw 94 ps of slew at TT
# and arrived late enough to miss hold on the scan path. A leaf buffer that
# stands further than this from the centre of its registers is moved there,
# with the tree's dummy loads on its net.
set leaf_distance 10.0

# A gate whose registers lie on both sides of an SRAM has its centre on the
# macro, so the legalizer put it on whichever edge was nearest, 37 um from
# the buffer that clocks it for the two counters of run 14. Such a gate and
# the root buffer of its branch go beside that buffer instead, so only the
# registers across the SRAM are clocked over a long wire.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}

proc gated_register_centre {gate} {
  set xs {}
  set ys {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set centre [gated_register_centre $gate]
  if {![llength $centre]} {
    continue
  }
  lassign $centre cx cy
  set on_sram 0
  foreach box $sram_boxes {
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
      set on_sram 1
    }
  }
  if {!$on_sram} {
    continue
  }
  set driver ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set branch [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branch [$iterm getInst]
    }
  }
  foreach cell $branch {
    $cell setLocation $dx $dy
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 941 "[$gate getName] moved beside its clock driver [$driver getName]"
}

set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      incr other
    }
  }
  if {$other || ![llength $xs]} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [[$inst findITerm Y] getAvgXY] found bx by
  set distance [expr {(abs($centre_x - $bx) + abs($centre_y - $by)) / double($dbu)}]
  if {$distance <= $leaf_distance} {
    continue
  }
  foreach cell [concat [list $inst] $dummies] {
    set box [$cell getBBox]
    $cell setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 939 [format "%s moved %.1f um to its %d registers" [$inst getName] $distance [llength $xs]]
  incr moved_leaves
}
utl::info FLW 940 "$moved_leaves leaf buffers moved to their registers"
detailed_placement

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin starts on the input net of the nearest leaf buffer of
# the register tree, and moves further up once the tree's delays are known
# (SRAM clock arrival, below).
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          incr registers
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
set sram_taps {}
foreach entry $sram_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set root  [$input getNet]
    if {$root eq "NULL"} {
      continue
    }
    # only leaves of the tree that the SRAM's own clock feeds
    if {![string match "*core_clk*" [$root getName]] && [$root getName] ne $net_name} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "No leaf buffer of $net_name for $inst_name"
  }
  set net [[$best findITerm A] getNet]
  dict lappend sram_taps [$net getName] $iterm
  utl::info FLW 933 [format "%s clock from %s, %.1f um from leaf %s" $inst_name [$net getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

# Each SRAM gets two buffers: one beside the tapped net's driver, which
# drives the long wire, and one beside the macro's clock pin. In run 20 a
# single buffer by the driver carried one or two SRAMs over the whole wire,
# whose clock pins then saw up to 346 ps of slew in the placement estimate
# and arrived 37 ps after the registers that write them (median over 926
# hold endpoints at FF), so that the tree stage put hold cells on 966 SRAM
# pins that global routing would have shown 30 to 45 ps better.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0

# A pin buffer drives the macro's clock pin every cycle, and the rails of
# the short rows between two SRAMs meet one M9 strap of each net, so a
# buffer at a row's end draws its current over up to 10 um of rail. With
# the buffers beside the pins, release 1.1's static drop peaked on them
# (18.4 mV on VSS at sram_clock_buffer_4, against 9.9 mV on the rails
# around it), and six rows further in gave the same (run 24). Each pin
# buffer is placed midway between a VDD and a VSS strap instead, the one
# nearest the pin, and keeps six rows from the core's edges.
set core_box    [$block getCoreArea]
set edge_margin [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set lowest_y    [expr {[$core_box yMin] + $edge_margin}]
set highest_y   [expr {[$core_box yMax] - $edge_margin - [$sram_master getHeight]}]

set strap_layer [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $strap_layer} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net_name]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] < 2} {
  utl::error FLW 942 "No M9 straps found for the SRAM pin buffers"
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Midpoints between neighbouring straps of the two nets, off the macros
# and their halo, nearest to the pin
proc strap_midpoint {straps macro_boxes halo x y} {
  set best ""
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    lassign $left  left_x  left_net
    lassign $right right_x right_net
    if {$left_net eq $right_net} {
      continue
    }
    set middle [expr {($left_x + $right_x) / 2}]
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$middle > $x0 - $halo && $middle < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
        set covered 1
      }
    }
    if {!$covered && ($best eq "" || abs($middle - $x) < abs($best - $x))} {
      set best $middle
    }
  }
  return $best
}

set ::sram_clock_drivers {}
dict for {net_name pins} $sram_taps {
  set net    [$block findNet $net_name]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  lassign [$driver getLocation] dx dy
  foreach pin $pins {
    set wire_buffer [odb::dbInst_create $block $sram_master sram_clock_driver_$index]
    set wire        [odb::dbNet_create $block sram_clock_wire_$index]
    set pin_buffer  [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
    set branch      [odb::dbNet_create $block sram_clock_net_$index]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    $wire_buffer setLocation $dx $dy
    lassign [$pin getAvgXY] found px py
    set buffer_y [expr {min(max($py, $lowest_y), $highest_y)}]
    set buffer_x [strap_midpoint $straps $macro_boxes [expr {round(2.0 * $dbu)}] $px $buffer_y]
    if {$buffer_x eq ""} {
      utl::error FLW 943 "No pair of M9 straps over [$pin getInst] at its clock pin"
    }
    $pin_buffer setLocation [expr {$buffer_x - [$sram_master getWidth] / 2}] $buffer_y
    foreach cell [list $wire_buffer $pin_buffer] {
      $cell setPlacementStatus PLACED
    }
    [$wire_buffer findITerm A] connect $net
    [$wire_buffer findITerm Y] connect $wire
    [$pin_buffer findITerm A] connect $wire
    [$pin_buffer findITerm Y] connect $branch
    $pin connect $branch
    lappend ::sram_clock_drivers [list $wire_buffer [[$pin getInst] getName]]
    incr index
  }
}
global_connect
detailed_placement

# ============================================================================
# Late gated branches
# ============================================================================

source [file join [file dirname [info script]] clock_gate_skew.tcl]

# ============================================================================
# SRAM clock arrival
# ============================================================================

# The SRAM's 50 ps hold at every corner is met by clocking it ahead of the
# registers that write it. Each SRAM's wire buffer moves up the tree a stage
# at a time until the clock pin leads the core_clk mean at FF, where hold is
# judged, by this much. A register that drives a pin straight needs about
# 35 ps, of which the common part of the two clock paths gives back some.
set sram_lead 25.0

proc sram_clock_lead {inst_name core_mean} {
  set pin [get_pins $inst_name/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {$core_mean - [sta::time_sta_ui [dict get $arrival core_clk fast]]}]
}

set sram_moves 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_mean [mean_clock_arrival core_clk fast]
  set moved_now 0
  foreach entry $::sram_clock_drivers {
    lassign $entry wire_buffer inst_name
    if {[sram_clock_lead $inst_name $core_mean] >= $sram_lead} {
      continue
    }
    set input [$wire_buffer findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)} [$driver getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} {
      continue
    }
    $input disconnect
    $input connect $parent
    $wire_buffer setLocation {*}[$driver getLocation]
    incr moved_now
  }
  if {!$moved_now} {
    break
  }
  incr sram_moves $moved_now
  detailed_placement
  estimate_parasitics -placement
  sta::delays_invalid
}
# A stage near the root can be worth 40 ps, so single buffers ahead of the
# wire buffer take back what the last step gave beyond the lead.
set core_mean [mean_clock_arrival core_clk fast]
set sram_lags 0
foreach entry $::sram_clock_drivers {
  lassign $entry wire_buffer inst_name
  set count [expr {int(floor(([sram_clock_lead $inst_name $core_mean] - $sram_lead) / 9.0))}]
  lassign [$wire_buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins [$wire_buffer getName]/A] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_lag_$sram_lags -net_name sram_clock_lag_net_$sram_lags
    incr sram_lags
  }
}
detailed_placement
estimate_parasitics -placement
sta::delays_invalid

set core_mean [mean_clock_arrival core_clk fast]
foreach entry $::sram_clock_drivers {
  lassign $entry wire_buffer inst_name
  utl::info FLW 943 [format "%s clock leads the core_clk mean by %.1f ps at FF" $inst_name [sram_clock_lead $inst_name $core_mean]]
}
utl::info FLW 944 "SRAM clock taps moved up $sram_moves stages, $sram_lags lag buffers"

# ============================================================================
# core_clk root buffer
# ============================================================================

# The tree builder drives the core_clk root and the register branch straight
# from the pin, over 119 um of wire behind the weak port driver of the SDC.
# That stage was 74 ps in the placement estimate and 52 ps once routed and
# extracted (run 14), while the cfg_clk tree starts at its balance buffers by
# the pin. A buffer at the pin makes both trees start alike and leaves the
# long wire to a strong driver, whose delay the estimate follows closely.
set port      [$block findBTerm core_clk]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set trunk_rule [[$port getNet] getNonDefaultRule]
insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list $root_x $root_y] -buffer_name core_clk_root -net_name core_clk_trunk
set root ""
foreach iterm [[$port getNet] getITerms] {
  set root [$iterm getInst]
}
set trunk [[$root findITerm Y] getNet]
if {$trunk_rule ne "NULL"} {
  $trunk setNonDefaultRule $trunk_rule
}
$trunk setSigType CLOCK
estimate_parasitics -placement
sta::delays_invalid

# ============================================================================
# cfg_clk balance
# ============================================================================

# The cfg_clk tree drives far fewer registers than the core_clk tree and so
# arrives early. Buffers ahead of its root bring its mean arrival to the
# core_clk mean, so the crossings between the domains need no hold repair.
# This runs before the SDC is read again, because a port delay that counts
# from a register's clock pin cannot be set twice.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean  [mean_clock_arrival cfg_clk slow]
utl::info FLW 934 [format "Mean clock arrival at SS: core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]

set port      [$block findBTerm cfg_clk]
set port_box  [[lindex [$port getBPins] 0] getBBox]
set balance_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set balance_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
proc insert_balance_buffer {port index x y} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name cfg_balance_$index -net_name cfg_balance_net_$index
}

# The first buffer mostly replaces the weak port driver on the long wire to
# the root, so the stage delay is read from the second one, and the rest
# follow from it. The timer is invalidated in full before each reading.
set count 0
if {$core_mean - $cfg_mean > 10.0} {
  foreach step {0 1} {
    insert_balance_buffer $port $count $balance_x $balance_y
    incr count
    estimate_parasitics -placement
    sta::delays_invalid
    set readings($step) [mean_clock_arrival cfg_clk slow]
  }
  set stage_delay [expr {$readings(1) - $readings(0)}]
  utl::info FLW 936 [format "cfg_clk balance: %.1f ps a stage, %.1f ps after two" $stage_delay $readings(1)]
  if {$stage_delay < 8.0 || $stage_delay > 30.0} {
    utl::error FLW 937 "cfg_clk balance stage of $stage_delay ps is out of range"
  }
  set more [expr {min(22, int(round(($core_mean - $readings(1)) / $stage_delay)))}]
  for {set i 0} {$i < $more} {incr i} {
    insert_balance_buffer $port $count $balance_x $balance_y
    incr count
  }
  estimate_parasitics -placement
  sta::delays_invalid
  set cfg_mean [mean_clock_arrival cfg_clk slow]
}
utl::info FLW 935 [format "cfg_clk balance: %d buffers, mean arrival %.1f ps against %.1f ps" $count $cfg_mean $core_mean]
detailed_placement

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement

# ============================================================================
# Constraints with the tree in place
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
source $::env(ISERAN_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
