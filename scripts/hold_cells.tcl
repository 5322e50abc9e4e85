# ============================================================================
# hold_cells.tcl : hold cells of a database, by the interface they delay
# ============================================================================
# Run as: openroad -no_init -exit scripts/hold_cells.tcl, with HOLD_ODB set
# to a database and HOLD_BEFORE, optionally, to the database of an earlier
# stage. The flow's hold repair names its cells hold<N>. Each chain of them is
# followed upstream to its driver, and downstream through logic to the
# register, SRAM and port pins that it reaches (its sinks), and the cell is
# counted under the first that applies:
#   scan, to SI         a sink is a scan flop's SI pin
#   SRAM pins           a sink is a pin of an SRAM
#   <port group>        the driver is an input port (host_in, axil, ...)
#   internal            a flop or gate output to other logic
# With HOLD_BEFORE, the cells that the earlier database already holds are
# counted apart from those that the later stage added. A database without any
# hold cell is an error, and so is a chain that ends nowhere.

proc hold_is_cell {inst} {
  return [string match hold* [$inst getName]]
}

# The port group of a port name: its name up to the first signal field
proc hold_port_group {name} {
  foreach {pattern group} {
    {^host_in_} host_in {^axil_} axil {^tx_in_} tx_in {^rx_in_} rx_in
    {^scan_in} scan_in {^(scan_en|test_mode)} test {^(core|cfg)_rst_n} reset
    {_tready$} "stream tready"
  } {
    if {[regexp $pattern $name]} { return $group }
  }
  return "port $name"
}

# The driver of a net: an instance pin or a port
proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Follow a hold cell's input upstream past other hold cells
proc hold_source {inst} {
  set seen 0
  while {[hold_is_cell $inst]} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { error "hold_cells: [$inst getName] has no input net" }
    set driver [hold_driver $net]
    if {$driver eq ""} { error "hold_cells: net [$net getName] has no driver" }
    if {[string match "*dbBTerm*" $driver]} { return $driver }
    set inst [$driver getInst]
    if {[incr seen] > 1000} { error "hold_cells: chain loop at [$inst getName]" }
  }
  return $driver
}

# Follow a hold cell's output downstream through other hold cells and
# combinational logic to the register, SRAM and port pins that it reaches
proc hold_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  array set visited {}
  set seen 0
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} { continue }
        set next [$sink getInst]
        set master [$next getMaster]
        if {[$master getType] eq "BLOCK" || [$master isSequential] || [string match ICG* [$master getName]]} {
          lappend sinks $sink
        } elseif {![info exists visited([$next getName])]} {
          set visited([$next getName]) 1
          lappend queue $next
        }
      }
      foreach bterm [$net getBTerms] { lappend sinks $bterm }
    }
    if {[incr seen] > 20000} { error "hold_cells: sink walk does not end at [$inst getName]" }
  }
  return $sinks
}

proc hold_class {inst} {
  set sinks [hold_sinks $inst]
  if {![llength $sinks]} { error "hold_cells: [$inst getName] drives nothing" }
  set names {}
  foreach sink $sinks {
    if {[string match "*dbBTerm*" $sink]} { lappend names port; continue }
    set master [[$sink getInst] getMaster]
    if {[[$sink getMTerm] getName] eq "SI"} { lappend names scan }
    if {[$master getType] eq "BLOCK"} { lappend names sram }
  }
  if {"scan" in $names} { return "scan, to SI" }
  if {"sram" in $names} { return "SRAM pins" }
  set source [hold_source $inst]
  if {[string match "*dbBTerm*" $source]} { return [hold_port_group [$source getName]] }
  return "internal"
}

set before {}
if {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE) ne ""} {
  set earlier_db [odb::dbDatabase_create]
  odb::read_db $earlier_db $::env(HOLD_BEFORE)
  foreach inst [[[$earlier_db getChip] getBlock] getInsts] {
    if {[hold_is_cell $inst]} { lappend before [$inst getName] }
  }
  if {![llength $before]} { error "hold_cells: no hold cell in $::env(HOLD_BEFORE)" }
}
array set earlier {}
foreach name $before { set earlier($name) 1 }

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
array set count {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_is_cell $inst]} { continue }
  set stage [expr {[info exists earlier([$inst getName])] ? "before" : "added"}]
  set key "[hold_class $inst]|$stage"
  if {![info exists count($key)]} { set count($key) 0 }
  incr count($key)
  incr total
}
if {$total == 0} { error "hold_cells: no hold cell in $::env(HOLD_ODB)" }

# ============================================================================
# Scan hops by clock leaf
# ============================================================================

# Each scan flop's SI is traced upstream through hold cells and buffers to the
# QN that drives it, and the hop is counted by whether both flops hang on one
# clock leaf (the buffer or gate that drives their clock pins).
proc hold_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [hold_driver $net]
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} { return "" }
  return [[$driver getInst] getName]
}

array set hops {}
foreach kind {one two port} { set hops($kind) 0; set hops($kind,cells) 0 }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  # spare flops stand outside the chains, their scan input tied
  if {[string match spare_* [$inst getName]]} { continue }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { error "hold_cells: [$inst getName] has no scan input" }
  set cells 0
  while {1} {
    set driver [hold_driver $net]
    if {$driver eq ""} { error "hold_cells: scan input net [$net getName] has no driver" }
    if {[string match "*dbBTerm*" $driver]} { set kind port; break }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      set kind [expr {[hold_leaf $source] eq [hold_leaf $inst] ? "one" : "two"}]
      break
    }
    if {[hold_is_cell $source]} { incr cells }
    if {![regexp {^(BUF|HB)} $master]} { error "hold_cells: scan input of [$inst getName] comes from $master" }
    set net [[$source findITerm A] getNet]
  }
  incr hops($kind)
  incr hops($kind,cells) $cells
}
puts [format "%-20s %8s %8s" "scan hops" hops "hold cells"]
foreach {kind label} {one "one leaf group" two "two leaf groups" port "from a port"} {
  puts [format "%-20s %8d %8d" $label $hops($kind) $hops($kind,cells)]
}
puts ""

set classes {}
foreach key [array names count] { lappend classes [lindex [split $key |] 0] }
puts [format "%-20s %8s %8s %8s" "hold cells" before added total]
foreach class [lsort -unique $classes] {
  set b [expr {[info exists count($class|before)] ? $count($class|before) : 0}]
  set a [expr {[info exists count($class|added)] ? $count($class|added) : 0}]
  puts [format "%-20s %8d %8d %8d" $class $b $a [expr {$b + $a}]]
}
puts [format "%-20s %8d %8d %8d" total [llength $before] [expr {$total - [llength $before]}] $total]
