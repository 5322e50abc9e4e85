# ============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains are stitched by location after global placement, before any
# clock tree exists, so neighbours on a chain often hang on different leaf
# buffers or gates. Their QN-to-SI hop then sees the skew between the two
# leaves, and in run 20 every one of the 3,245 hops that needed hold repair
# crossed leaves. Here each chain is rebuilt from whole leaf groups, so that
# a hop stays within one group wherever it can. Sourced from post_cts.tcl,
# ahead of the hold repair.

set block [ord::get_db_block]
set chain_count 32
set chain_limit 500

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port behind a pin, through gates, buffers and inverters
proc restitch_clock_root {iterm} {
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
    set inst [restitch_driver $net]
    if {$inst eq ""} {
      return ""
    }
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

# ============================================================================
# Present chains
# ============================================================================

# Each chain is traced from the net behind its scan_in port buffer to the
# A pin of its scan_out gate, through any buffer that placement added.
proc restitch_next {net chain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {[$inst getName] eq "scan_out_${chain}_gate" && $pin eq "A"} {
      return [list end $inst]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [restitch_next [[$inst findITerm Y] getNet] $chain]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set chains {}
set sources {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port  [$block findBTerm "scan_in\[$chain\]"]
  set net   [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  dict set sources $chain $net
  set members {}
  while {1} {
    set found [restitch_next $net $chain]
    if {![llength $found]} {
      utl::error FLW 950 "Chain $chain breaks after [llength $members] flops"
    }
    lassign $found kind inst
    if {$kind eq "end"} {
      break
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > $chain_limit} {
      utl::error FLW 951 "Chain $chain holds over $chain_limit flops"
    }
  }
  dict set chains $chain $members
}

# ============================================================================
# Leaf groups
# ============================================================================

# A chain keeps its clock domain. The domains keep their number of chains,
# and each domain's chains are cut again from its leaf groups in order of
# their centre along x, a group going whole to the chain that its middle
# falls in.
set domains {}
set chains_of {}
dict for {chain members} $chains {
  set clock [restitch_clock_root [[lindex $members 0] findITerm CLK]]
  dict incr chains_of $clock
  foreach inst $members {
    if {[restitch_clock_root [$inst findITerm CLK]] ne $clock} {
      utl::error FLW 952 "Chain $chain mixes clock domains at [$inst getName]"
    }
    dict lappend domains $clock $inst
  }
}

proc restitch_leaf {inst} {
  return [[restitch_driver [[$inst findITerm CLK] getNet]] getName]
}

set within 0
set between 0
dict for {chain members} $chains {
  set previous_leaf ""
  foreach inst $members {
    set leaf [restitch_leaf $inst]
    if {$previous_leaf ne ""} {
      if {$leaf eq $previous_leaf} {
        incr within
      } else {
        incr between
      }
    }
    set previous_leaf $leaf
  }
}
utl::info FLW 955 "Scan chains as placed: $within hops within a leaf group, $between between groups"

proc restitch_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [restitch_leaf $inst] $inst
  }
  set result {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $members]
  }
  return $result
}

proc restitch_sorted {members direction} {
  set items {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend items [list $x $y $inst]
  }
  set items [lsort -integer -index 0 $items]
  set items [lsort -integer $direction -index 1 $items]
  return [lmap item $items {lindex $item 2}]
}

# Within a chain the groups climb the west half and come back down the east
# half, as the placement stitch does with single flops, so both chain ends
# stay near the scan ports on the south edge.
set new_chains {}
set chain 0
set group_count 0
foreach clock [lsort [dict keys $domains]] {
  set flops  [dict get $domains $clock]
  set parts  [dict get $chains_of $clock]
  set groups [lsort -real -index 0 [restitch_groups $flops]]
  incr group_count [llength $groups]
  set share  [expr {[llength $flops] / double($parts)}]
  set placed 0
  set cut    [lrepeat $parts {}]
  foreach group $groups {
    set size [llength [lindex $group 3]]
    set part [expr {min($parts - 1, int(($placed + $size / 2.0) / $share))}]
    lset cut $part [concat [lindex $cut $part] [list $group]]
    incr placed $size
  }
  foreach part_groups $cut {
    set xs     [lsort -real [lmap group $part_groups {lindex $group 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west   {}
    set east   {}
    foreach group $part_groups {
      if {[lindex $group 0] < $middle} {
        lappend west $group
      } else {
        lappend east $group
      }
    }
    set order {}
    foreach group [lsort -real -index 1 $west] {
      lappend order {*}[restitch_sorted [lindex $group 3] -increasing]
    }
    foreach group [lsort -real -decreasing -index 1 $east] {
      lappend order {*}[restitch_sorted [lindex $group 3] -decreasing]
    }
    if {[llength $order] > $chain_limit || [llength $order] == 0} {
      utl::error FLW 953 "Chain $chain of $clock would hold [llength $order] flops"
    }
    dict set new_chains $chain [list $clock $order]
    incr chain
  }
}

# ============================================================================
# Stitching
# ============================================================================

# Every SI pin and scan_out gate input is taken off its net first, and the
# buffers that placement put on the hops are removed. Each QN net is used
# again by the new order, and the scan_in port buffers stay.
set touched {}
dict for {chain members} $chains {
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
  }
  set gate_input [[$block findInst scan_out_${chain}_gate] findITerm A]
  lappend touched [$gate_input getNet]
  $gate_input disconnect
}

set removed_buffers 0
while {[llength $touched]} {
  set net [lindex $touched 0]
  set touched [lrange $touched 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || $net in [dict values $sources]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [restitch_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend touched $input
    incr removed_buffers
  }
}

set listing [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $listing "# chain position clock instance"
set within 0
set between 0
dict for {chain entry} $new_chains {
  lassign $entry clock order
  set previous [dict get $sources $chain]
  set previous_leaf ""
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [restitch_leaf $inst]
    if {$position > 0} {
      if {$leaf eq $previous_leaf} {
        incr within
      } else {
        incr between
      }
    }
    set previous_leaf $leaf
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      utl::error FLW 956 "[$inst getName] lost its QN net"
    }
    set previous [$output getNet]
    puts $listing "$chain $position $clock [$inst getName]"
    incr position
  }
  [[$block findInst scan_out_${chain}_gate] findITerm A] connect $previous
}
close $listing
utl::info FLW 954 "Scan chains restitched by clock leaf: $group_count leaf groups, $within hops within a group, $between between groups, $removed_buffers buffers removed"
