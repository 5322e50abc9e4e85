# ============================================================================
# handoff_compare.tcl : port timing of the Liberty model or the flat block
# ============================================================================

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set tags   {ss SS ff FF tt TT}
if {![dict exists $tags $corner] || $view ni {model flat} || $mode ni {func shift}} {
  puts "ERROR: HANDOFF_MODE '$mode', HANDOFF_CORNER '$corner' or HANDOFF_VIEW '$view' unknown"
  exit 1
}
set tag  [dict get $tags $corner]
set stem [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

set library $::env(HANDOFF_DIR)/iseran_fec_$stem.lib
set spef    $::env(HANDOFF_DIR)/iseran_fec_$corner.spef
set netlist $::env(HANDOFF_DIR)/iseran_fec.v
foreach input [list $library [file rootname $library]_early.lib $spef $netlist $::env(HANDOFF_ODB)] {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "ERROR: missing input $input"
    exit 1
  }
}

# Port groups, each with its clock. Every input is timed to the registers
# that capture it and every output from the registers that launch it. The
# shift views carry the arcs of the data ports too, so both modes time them.
set groups {
  tx_in     input  core_clk {tx_in_*}
  rx_in     input  core_clk {rx_in_*}
  host_in   input  core_clk {host_in_*}
  ready_in  input  core_clk {rx_out_tready rx_rebuild_tready tx_out_tready}
  axil_in   input  cfg_clk  {axil_*}
  west_out  output core_clk {tx_in_tready rx_out_* rx_rebuild_*}
  east_out  output core_clk {rx_in_tready tx_out_*}
  host_out  output core_clk {host_out_*}
  axil_out  output cfg_clk  {axil_*}
}
if {$mode eq "shift"} {
  # Chains 0 and 1 hold the cfg_clk flops, as in the shift SDC.
  set core_scan_in  {}
  set core_scan_out {}
  for {set chain 2} {$chain < 32} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
  lappend groups \
    cfg_scan_in   input  cfg_clk  {scan_in[0] scan_in[1]} \
    core_scan_in  input  core_clk $core_scan_in \
    cfg_scan_out  output cfg_clk  {scan_out[0] scan_out[1]} \
    core_scan_out output core_clk $core_scan_out
}

# ============================================================================
# Design
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# In shift mode the sequential cells come from the copies without the clock
# gate condition (handoff.mk), or the clock would stop at every gate.
set sequential $libraries
if {$mode eq "shift"} {
  set sequential $::env(HANDOFF_SEQ_DIR)
}

# The model is placed in a wrapper with the block's own port names, as the
# top level would instantiate it from its LEF abstract and Liberty.
if {$view eq "model"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(HANDOFF_DIR)/iseran_fec.lef
  read_liberty -max $library
  read_liberty -min [file rootname $library]_early.lib

  set handle [open $netlist]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_75t_\w+|fakeram)} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction width name]} {
      lappend declarations "  $direction $width$name;"
      lappend names $name
    }
  }
  close $handle

  set wrapper $::env(HANDOFF_WORK)/compare_wrapper_$stem.v
  set handle [open $wrapper w]
  puts $handle "module iseran_fec_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  set connections {}
  foreach name $names { lappend connections ".$name\($name\)" }
  puts $handle "  iseran_fec u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design iseran_fec_top
} else {
  set sequential_libraries [glob -nocomplain $sequential/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  if {[llength $sequential_libraries] != 3} {
    puts "ERROR: [llength $sequential_libraries] sequential libraries at $tag in $sequential, expected 3"
    exit 1
  }
  set combinational_libraries [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  foreach file [lsort [concat $combinational_libraries $sequential_libraries]] {
    read_liberty $file
  }
  read_liberty $libraries/fakeram7_64x256.lib
  read_db $::env(HANDOFF_ODB)
}

# ============================================================================
# Constraints
# ============================================================================

# Zero external delay, no uncertainty and no port driver, so that each
# slack reads as the block's own setup, hold or clock-to-output time.
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name cfg_clk  -period 2000 [get_ports cfg_clk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]

foreach {group direction clock patterns} $groups {
  set ports [get_ports -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    puts "ERROR: group $group has no $direction port"
    exit 1
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# OpenROAD times a port load set after the SPEF only once the SPEF is read
# again, so the parasitics come after the loads.
if {$view eq "flat"} {
  read_spef $spef
}

# The derates that the flat block is signed off with, read from the mode's
# SDC and the constraint files that it sources
proc sdc_derates {path} {
  set found ""
  set command ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*source\s+(flow/constraints/\S+)\s*$} $command -> sourced]} {
      append found [sdc_derates $sourced]
    } elseif {[regexp {^\s*set_timing_derate\M} $command]} {
      append found $command
    }
    set command ""
  }
  close $handle
  return $found
}

set mode_sdc $::env([expr {$mode eq "func" ? "HANDOFF_FUNC_SDC" : "HANDOFF_SHIFT_SDC"}])
set derates [sdc_derates $mode_sdc]
if {$derates eq ""} {
  puts "ERROR: $mode_sdc sets no derate"
  exit 1
}

# ============================================================================
# Measurement
# ============================================================================

set output $::env(HANDOFF_WORK)/compare_${stem}_$view.txt
set handle [open $output w]

# Each port's own figures from its slacks: for an input the capturing
# period less the setup slack and the negative hold slack, for an output
# the period less the setup slack and the hold slack, which are its latest
# and earliest change after the clock edge at the block's pin.
proc measure {handle label} {
  foreach {group direction clock patterns} $::groups {
    set period [get_property [get_clocks $clock] period]
    set metrics [expr {$direction eq "input" ? {setup hold} : {out_max out_min}}]
    foreach port [get_ports -filter "direction == $direction" $patterns] {
      set setup [get_property $port slack_max]
      set hold  [get_property $port slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]
          || abs($setup) > 1e6 || abs($hold) > 1e6} continue

      # An unread input or a tied output reads a slack of 0 without a path.
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      if {$setup == 0 && $hold == 0 && [llength [find_timing_paths $side $port]] == 0} continue
      set late  [expr {$period - $setup}]
      set early [expr {$direction eq "input" ? -$hold : $hold}]
      puts $handle [format "%-8s %-9s %-8s %9.1f %s" $label $group [lindex $metrics 0] $late [get_full_name $port]]
      puts $handle [format "%-8s %-9s %-8s %9.1f %s" $label $group [lindex $metrics 1] $early [get_full_name $port]]
    }
  }
}

# Clock arrival of the rising edge: its midpoint between early and late,
# the least early and the greatest late arrival over a set of clock pins
proc arrival {pins} {
  set low  ""
  set high ""
  set sum  0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [list [expr {$sum / max(1, [llength $pins])}] $low $high [llength $pins]]
}

# Insertion at the flops of each clock, whose mean the port budgets count
# from, at the SRAM clock pins and at the registers of each port group.
proc insertion {handle label} {
  foreach clock {core_clk cfg_clk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
      if {[string match fakeram* $cell]} {
        lappend srams $pin
      } elseif {![string match ICG* $cell]} {
        lappend flops $pin
      }
    }
    foreach {kind pins} [list flops $flops srams $srams] {
      if {[llength $pins] == 0} continue
      puts $handle [format "%-8s latency %-8s %-9s %9.1f %9.1f %9.1f %6d" $label $clock $kind {*}[arrival $pins]]
    }
  }
  foreach {group direction clock patterns} $::groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -to $ports -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    }
    set clock_pins {}
    foreach path $paths {
      set instance [get_cells -quiet -of_objects [get_property $path $side]]
      if {$instance eq ""} continue
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} { dict set clock_pins [get_full_name $pin] $pin }
      }
    }
    set clock_pins [dict values $clock_pins]
    puts $handle [format "%-8s latency %-8s %-9s %9.1f %9.1f %9.1f %6d" $label $clock $group {*}[arrival $clock_pins]]
  }
}

if {$view eq "model"} {
  measure $handle model
} else {
  eval $derates
  measure $handle derated
  insertion $handle derated
  unset_timing_derate
  measure $handle nominal
  insertion $handle nominal
}
close $handle
puts "compare $stem $view: [file tail $output]"
