# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]

set chain_count  32
set chain_limit  500

# Clock port behind a pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set inst   [$driver getInst]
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

# A buffer beside a port pin, for the new port nets of the chains.
proc port_buffer {bterm name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net behind an input port's buffer, which is added here if the flow
# left the port unbuffered.
proc input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set plain    [string map {[ _ ] {}} $name]
  set buffered [odb::dbNet_create $block "${plain}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [port_buffer $bterm "${plain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Remove a net that drives nothing, with the tie or buffer behind it.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# ============================================================================
# Flops by domain
# ============================================================================

set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

# Chains are shared out in proportion to the domain sizes, with at least one
# chain per domain and no chain over the limit.
set core_flops [llength [dict get $domains core_clk]]
set cfg_flops  [llength [dict get $domains cfg_clk]]
set total      [expr {$core_flops + $cfg_flops}]
if {$total == 0} {
  utl::error FLW 931 "No scan flops to stitch"
}
set cfg_chains [expr {max(1, round($chain_count * $cfg_flops / double($total)))}]
set cfg_chains [expr {max($cfg_chains, int(ceil($cfg_flops / double($chain_limit))))}]
if {$cfg_flops == 0} {
  set cfg_chains 0
}
set chains_of  [dict create cfg_clk $cfg_chains core_clk [expr {$chain_count - $cfg_chains}]]

# ============================================================================
# Stitching
# ============================================================================

# Each domain is cut into vertical strips of equal flop count, one per chain.
# A chain climbs the west half of its strip and comes back down the east
# half, so both of its ends lie near the south edge with the scan ports.
# SDFH has QN only, so every stage inverts the shifted data.
set scan_enable [input_net scan_en]
set listing     [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position clock instance"
set chain 0
foreach clock {cfg_clk core_clk} {
  set flops  [dict get $domains $clock]
  set strips [dict get $chains_of $clock]
  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {($strip * $count) / $strips}]
    set last  [expr {(($strip + 1) * $count) / $strips - 1}]
    set members [lrange $by_x $first $last]
    set half    [expr {[llength $members] / 2}]
    set up      [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down    [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order   [concat $up $down]
    if {[llength $order] > $chain_limit} {
      utl::error FLW 932 "Chain $chain holds [llength $order] flops"
    }

    set previous [input_net "scan_in\[$chain\]"]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
      puts $listing "$chain $position $clock [$inst getName]"
      incr position
    }

    # The RTL ties scan_out low. The port moves to a net of its own, driven
    # by the last flop through a buffer, and the tie goes.
    set out_name  "scan_out\[$chain\]"
    set out_bterm [$block findBTerm $out_name]
    set old_net   [$out_bterm getNet]
    set out_net   [odb::dbNet_create $block "scan_out_${chain}_port"]
    $out_bterm connect $out_net
    prune $old_net
    set buffer [port_buffer $out_bterm "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    incr chain
  }
}
close $listing

# The flow connects supplies only at its final report, so the new buffers,
# and those of its own port buffering, are connected here.
global_connect
utl::info FLW 933 "Scan chains: $chain ($cfg_chains on cfg_clk), flops: $total"
