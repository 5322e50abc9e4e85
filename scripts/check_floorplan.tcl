# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Run in openroad with CHECK_ODB (placed database), CHAINS (chain listing of
# the flow), SYNTH_STAT (Yosys area report) and FLOW_CONFIG (config.mk).

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# CHECK_RULES, if set, limits the verdict to the rules that it names (the
# chain rules on the database after the tree, whose chains are restitched).
set ::rules [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : ""}]

proc fail {rule message} {
  if {$::rules ne "" && $rule ni $::rules} {
    return
  }
  puts "FAIL $rule: $message"
  incr ::failures
}

proc pass {rule message} {
  if {$::rules ne "" && $rule ni $::rules} {
    return
  }
  puts "PASS $rule: $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization 52.0
set utilization_margin 1.0
set target_aspect      1.25
set aspect_margin      0.01
set target_channel     22.0
set channel_margin     0.5
set min_column         40.0
set chain_count        32
set chain_limit        500
set grid_layers        {M8 M9}

# Edge and pin layers of each port prefix, after the plan's pin table.
set port_sides {
  tx_in_*      west  {M4 M6}
  rx_out_*     west  {M4 M6}
  rx_rebuild_* west  {M4 M6}
  rx_in_*      east  {M4 M6}
  tx_out_*     east  {M4 M6}
  host_in_*    north {M5 M7}
  host_out_*   south {M5 M7}
  axil_*       south {M5 M7}
  scan_*       south {M5 M7}
  test_mode    south {M5 M7}
  core_clk     south {M5 M7}
  cfg_clk      south {M5 M7}
  core_rst_n   south {M5 M7}
  cfg_rst_n    south {M5 M7}
}

# SRAM pairs: west macro, east macro, side, row.
set pairs {
  u_rx_even_s1 u_rx_even_s2 west north
  u_rx_odd_s1  u_rx_odd_s2  west south
  u_tx_even_p  u_tx_even_q  east north
  u_tx_odd_p   u_tx_odd_q   east south
}

# ============================================================================
# Flow settings
# ============================================================================

set stream [open $::env(FLOW_CONFIG)]
set settings {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail settings "$name is not set in $::env(FLOW_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [setting $name]
  if {$value ne $wanted} {
    fail layers "$name is '$value', the plan gives $wanted"
  } else {
    pass layers "$name $value"
  }
}
if {[setting CORE_UTILIZATION] != $target_utilization} {
  fail utilization "CORE_UTILIZATION is [setting CORE_UTILIZATION], the plan gives $target_utilization"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_margin} {
  fail aspect [format "core %.2f x %.2f um is %.3f:1, not %.2f:1" $core_width $core_height $aspect $target_aspect]
} else {
  pass aspect [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# Starting utilization is the synthesized cell area plus the SRAMs over the
# core, which is what the floorplan was sized from.
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
if {![info exists ::env(SYNTH_STAT)] || ![file exists $::env(SYNTH_STAT)]} {
  fail utilization "no synthesis area report to start from"
} else {
  set stream [open $::env(SYNTH_STAT)]
  set report [read $stream]
  close $stream
  # Standard cells only: Yosys counts the SRAMs at their Liberty area, and
  # the LEF area is used for them instead.
  set cell_area 0.0
  set cell_lines 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s+\d+\s+([0-9.]+(?:[Ee][+-]?\d+)?)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> area cell]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_lines
    }
  }
  if {$cell_lines == 0} {
    fail utilization "no cell areas in $::env(SYNTH_STAT)"
  } else {
    set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {abs($starting - $target_utilization) > $utilization_margin} {
      fail utilization [format "starting utilization %.1f%%, target %.0f%% +- %.0f" $starting $target_utilization $utilization_margin]
    } else {
      pass utilization [format "starting %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $starting $cell_area $macro_area $core_area]
    }
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "INFO utilization now %.1f%% with scan and buffers" [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# ============================================================================
# SRAM pairs
# ============================================================================

proc macro_under {prefix} {
  foreach inst $::macros {
    if {[string match "$prefix.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set core_mid [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set column_lx [um [$core xMin]]
set column_ux [um [$core xMax]]

if {[llength $macros] != 8} {
  fail macros "[llength $macros] macros, the plan has eight"
}
set before $failures
foreach {west east side row} $pairs {
  set left  [macro_under $west]
  set right [macro_under $east]
  if {$left eq "" || $right eq ""} {
    fail macros "pair $west $east is incomplete"
    continue
  }
  set left_box  [$left getBBox]
  set right_box [$right getBBox]

  # Orientation: pins face the channel, never rotated.
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail orientation "$west is [$left getOrient] and $east is [$right getOrient], the pair needs MY and R0"
  }
  if {[$left_box xMax] > [$right_box xMin]} {
    fail orientation "$west does not lie west of $east"
  }

  set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
  if {abs($channel - $target_channel) > $channel_margin} {
    fail channel [format "%s to %s channel is %.2f um, target %.1f" $west $east $channel $target_channel]
  }
  if {[$left_box yMin] != [$right_box yMin]} {
    fail channel "$west and $east are not level"
  }

  # Corner and flush edges.
  set pair_lx [um [$left_box xMin]]
  set pair_ux [um [$right_box xMax]]
  if {$side eq "west" && $pair_lx - [um [$core xMin]] > 0.1} {
    fail corner [format "%s stands %.2f um off the west core edge" $west [expr {$pair_lx - [um [$core xMin]]}]]
  }
  if {$side eq "east" && [um [$core xMax]] - $pair_ux > 0.1} {
    fail corner [format "%s stands %.2f um off the east core edge" $east [expr {[um [$core xMax]] - $pair_ux}]]
  }
  if {$row eq "south" && [um [$left_box yMin]] - [um [$core yMin]] > 0.1} {
    fail corner "$west is not on the south core edge"
  }
  if {$row eq "north" && [um [$core yMax]] - [um [$left_box yMax]] > 0.1} {
    fail corner "$west is not on the north core edge"
  }
  if {$side eq "west"} {
    set column_lx [expr {max($column_lx, $pair_ux)}]
  } else {
    set column_ux [expr {min($column_ux, $pair_lx)}]
  }
}
if {$failures == $before} {
  pass macros "eight SRAMs in facing MY and R0 pairs at the corners, channels $target_channel um"
}
set column [expr {$column_ux - $column_lx}]

# The 577 host pins need 55.4 um of edge on M5 and M7, more than the column,
# so their span is centered on it and reaches over the inner macro edges,
# where those layers are free.
set host_span 56.0
set host_lx [expr {($column_lx + $column_ux - max($column, $host_span)) / 2}]
set host_ux [expr {($column_lx + $column_ux + max($column, $host_span)) / 2}]
if {$column < $min_column} {
  fail column [format "host column %.1f um, at least %.0f" $column $min_column]
} else {
  pass column [format "host column %.1f um from %.1f to %.1f" $column $column_lx $column_ux]
}

# Keep-outs: no row may enter a macro's halo.
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    set kx [expr {round($halo_x * $dbu)}]
    set ky [expr {round($halo_y * $dbu)}]
    if {[$box xMin] < [$keep xMax] + $kx && [$keep xMin] - $kx < [$box xMax] \
          && [$box yMin] < [$keep yMax] + $ky && [$keep yMin] - $ky < [$box yMax]} {
      incr intrusions
      if {$intrusions <= 5} {
        fail keepout "row [$row getName] enters the halo of [$inst getName]"
      }
    }
  }
}
if {$intrusions == 0} {
  pass keepout "no row within $halo_x x $halo_y um of a macro"
}

# ============================================================================
# Pins
# ============================================================================

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side layers} $port_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      set wanted_layers $layers
      break
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || [llength $pins] != 1} {
    fail pins "$name has no side in the plan or [llength $pins] pins"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {$side ne $wanted || $layer ni $wanted_layers} {
    incr misplaced
    if {$misplaced <= 10} {
      fail pins "$name is on the $side edge on $layer, the plan gives $wanted on [join $wanted_layers /]"
    }
  }
  if {[string match host_* $name]} {
    set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$center < $host_lx || $center > $host_ux} {
      incr misplaced
      fail pins [format "%s at x %.2f is outside the host pin span %.1f to %.1f" $name $center $host_lx $host_ux]
    }
  }
}
if {$misplaced == 0} {
  pass pins "[llength [$block getBTerms]] ports on their edges and layers"
}

# ============================================================================
# Grid layers
# ============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set found {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [expr {max([$wire getDX], [$wire getDY])}] > 20 * $dbu} {
          dict incr found [[$wire getTechLayer] getName]
        }
      }
    }
  }
  foreach layer $grid_layers {
    if {![dict exists $found $layer]} {
      fail grid "$net_name has no straps on $layer"
    }
  }
  foreach layer {M3 M4 M6 M7} {
    if {[dict exists $found $layer]} {
      fail grid "$net_name has [dict get $found $layer] long straps on signal layer $layer"
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# Chains are traced through the netlist from each scan_in port, not read from
# the listing, which is only compared with them afterwards.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Loads of a net, seen through plain buffers and through the test_mode
# gates ahead of the scan_out ports.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gate [expr {[string match scan_out_*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[string match BUF* [[$inst getMaster] getName]] || $gate} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_through_buffers $out]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set traced {}
set on_chain {}
set chain_failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    fail chains "no port scan_in\[$chain\]"
    incr chain_failures
    continue
  }
  set net [$start getNet]
  set members {}
  set domains {}
  set ended 0
  while {!$ended} {
    set next ""
    set count_si 0
    foreach load [loads_through_buffers $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
        incr count_si
      }
    }
    if {$ended} {
      break
    }
    if {$count_si != 1} {
      fail chains "chain $chain breaks after [llength $members] flops ($count_si scan inputs on one net)"
      incr chain_failures
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail chains "[$next getName] is on chains [dict get $on_chain [$next getName]] and $chain"
      incr chain_failures
      break
    }
    dict set on_chain [$next getName] $chain
    lappend members [$next getName]
    set domain [clock_root [$next findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {[[$next findITerm SE] getNet] eq "NULL"} {
      fail chains "[$next getName] has no scan enable"
      incr chain_failures
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || [llength $members] > 10000} {
      fail chains "chain $chain ends on an open output"
      incr chain_failures
      break
    }
  }
  dict set traced $chain $members
  if {[llength $members] > $chain_limit} {
    fail chains "chain $chain holds [llength $members] flops, at most $chain_limit"
    incr chain_failures
  }
  if {[llength $domains] != 1} {
    fail chains "chain $chain spans clock domains '[join $domains ,]'"
    incr chain_failures
  }
  foreach name [lrange $members end end] {
    if {[string match u_*_reset_sync.* $name]} {
      fail chains "chain $chain ends on synchronizer flop $name"
      incr chain_failures
    }
  }
}

# Every scan flop belongs to exactly one chain. The spare flops of the base
# layers (spare_*) are kept off the chains, with every input tied, for
# metal-only fixes.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr chain_failures
      if {$chain_failures <= 10} {
        fail chains "[$inst getName] is on no chain"
      }
    }
  }
}

# The listing that later checks read must match the netlist.
if {![info exists ::env(CHAINS)] || ![file exists $::env(CHAINS)]} {
  fail chains "no chain listing"
  incr chain_failures
} else {
  set stream [open $::env(CHAINS)]
  set listed {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position clock name]} {
      dict lappend listed $chain $name
    }
  }
  close $stream
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from_list [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    if {[dict exists $traced $chain] && $from_list ne [dict get $traced $chain]} {
      fail chains "listing of chain $chain differs from the netlist"
      incr chain_failures
    }
  }
}

if {$chain_failures == 0} {
  set lengths {}
  dict for {chain members} $traced {
    lappend lengths [llength $members]
  }
  pass chains "$chain_count chains over $scan_flops flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], one domain each"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
