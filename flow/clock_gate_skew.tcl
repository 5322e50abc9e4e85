# ============================================================================
# clock_gate_skew.tcl : late gated branches moved up the register tree
# ============================================================================

# The tree builder balances gated branches against free ones only coarsely,
# and the port registers sit behind their own gates (one for each group of
# eight lanes), so their branches came out up to 50 ps after the mean at SS.
# Port budgets count from the mean, so such a branch costs hold buffers on
# every input bit and fails the port-register skew. A gate whose registers
# arrive more than the threshold after the core_clk mean is moved to the
# input net of the buffer that drives it, which is one tree stage earlier.
# Sourced from post_cts.tcl after the SRAM clocks are hung.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set late_threshold 15.0
set block [ord::get_db_block]

proc register_latencies {} {
  set names {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set names [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $names
}

# Registers below a gate, through the buffers of its own subtree, by the
# timer's names, which have no escapes.
proc gated_clock_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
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
      set master [$load getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        lappend pins [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

set latencies [register_latencies]
set core_mean [mean_clock_arrival core_clk slow]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set values {}
  foreach pin [gated_clock_pins $inst] {
    if {[dict exists $latencies $pin]} {
      lappend values [dict get $latencies $pin]
    }
  }
  if {![llength $values]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$mean - $core_mean < $late_threshold} {
    continue
  }

  # only branches of the core_clk tree, below a tree buffer
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # Only a gate on a leaf or balance buffer moves, so it gains one leaf stage.
  # A gate on an upper level of the tree would move next to the root.
  if {$driver eq "" || ![regexp {^(clkbuf_leaf_|delaybuf_)} [$driver getName]]} {
    continue
  }
  # the stage above must itself be a tree buffer of core_clk, never the port
  set parent [[$driver findITerm A] getNet]
  set parent_driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent_driver [$iterm getInst]
    }
  }
  if {$parent_driver eq "" || ![regexp {^(clkbuf|delaybuf)} [$parent_driver getName]]
      || ![string match "*core_clk*" [$parent getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  incr moved
}

estimate_parasitics -placement
sta::delays_invalid
set spread [register_latencies]
set values [lsort -real [dict values $spread]]
utl::info FLW 938 [format "%d late clock gates moved up a stage; core_clk mean %.1f ps, registers %.1f to %.1f ps" \
  $moved [mean_clock_arrival core_clk slow] [lindex $values 0] [lindex $values end]]

# ============================================================================
# Copy stages
# ============================================================================

# Some gated groups copy another group's registers without logic between
# (host stage 1 to stage 2, encoder t0 to t1). Their two gates sit on
# different leaves, so each copy sees the skew of two branches that part
# near the root, with on-chip variation on both, and at FF 188 of them were
# below the hold margin in run 21. A gate whose registers mostly copy one
# other gate's registers moves onto that gate's clock net, so that both
# share their path down to the gates, unless that makes its registers more
# than 8 ps later or earlier at FF.
proc gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
}

# The clock port behind a pin, through gates and buffers
proc clock_port_of {iterm} {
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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# The register that drives a D pin through buffers and inverters only
proc copied_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set copies {}
set sizes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set data  [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL"} {
    continue
  }
  set gate [gate_of $clock]
  if {$gate eq ""} {
    continue
  }
  dict incr sizes [$gate getName]
  set source [copied_register $data]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  set leader [gate_of [$source findITerm CLK]]
  if {$leader ne "" && $leader ne $gate
      && [clock_port_of [$leader findITerm CLK]] eq [clock_port_of [$gate findITerm CLK]]} {
    dict incr copies [list [$gate getName] [$leader getName]]
  }
}

proc gate_arrival {gate corner} {
  set values {}
  foreach pin [gated_clock_pins $gate] {
    if {[dict exists $::copy_latencies $pin]} {
      lappend values [dict get $::copy_latencies $pin]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc fast_latencies {} {
  set names {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set names [get_full_name $pin] [expr {[dict get $corners fast] * 1e12}]
    }
  }
  return $names
}

set ::copy_latencies [fast_latencies]
set moves {}
dict for {pair count} $copies {
  lassign $pair follower_name leader_name
  if {$count * 2 < [dict get $sizes $follower_name]} {
    continue
  }
  set follower [$block findInst $follower_name]
  set leader   [$block findInst $leader_name]
  set clock_pin [$follower findITerm CLK]
  set target    [[$leader findITerm CLK] getNet]
  if {[$clock_pin getNet] eq $target || [dict exists $moves $follower_name]} {
    continue
  }
  dict set moves $follower_name [list $follower [$clock_pin getNet] [gate_arrival $follower fast]]
  $clock_pin disconnect
  $clock_pin connect $target
}
estimate_parasitics -placement
sta::delays_invalid
set ::copy_latencies [fast_latencies]
set kept 0
dict for {name entry} $moves {
  lassign $entry follower previous before
  set after [gate_arrival $follower fast]
  if {$before eq "" || $after eq "" || abs($after - $before) > 8.0} {
    set clock_pin [$follower findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $previous
  } else {
    incr kept
  }
}
estimate_parasitics -placement
sta::delays_invalid
utl::info FLW 945 "$kept of [dict size $moves] copying gates moved onto the clock net of the gate that they copy"
