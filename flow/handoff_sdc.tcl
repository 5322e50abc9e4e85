# ============================================================================
# handoff_sdc.tcl : constraints of one mode of the block, resolved
# ============================================================================

set mode $::env(HANDOFF_MODE)
set mode_sdc flow/constraints/iseran_fec.$mode.sdc
foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $mode_sdc] {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "ERROR: missing input $input"
    exit 1
  }
}

# ============================================================================
# Corners
# ============================================================================

# Both sign-off corners are loaded so that the register chosen as the
# reference for the port budgets sits near the mean arrival at each of them.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners ss ff

# In shift mode the sequential cells come from the copies without the clock
# gate condition (handoff.mk). The stock ones stop the clock at every gate,
# and the mean arrival would then be taken over the ungated flops alone.
set sequential $libraries
if {$mode eq "shift"} {
  set sequential $::env(HANDOFF_SEQ_DIR)
}
foreach {corner tag} {ss SS ff FF} {
  set sequential_libraries [glob -nocomplain $sequential/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  if {[llength $sequential_libraries] != 3} {
    puts "ERROR: [llength $sequential_libraries] sequential libraries at $tag in $sequential, expected 3"
    exit 1
  }
  set combinational_libraries [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_2\[12\]*.lib*]
  foreach library [lsort [concat $combinational_libraries $sequential_libraries]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $libraries/fakeram7_64x256.lib
}
read_db $::env(HANDOFF_ODB)

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
foreach corner {ss ff} { read_spef -corner $corner $::env(HANDOFF_SPEF) }
read_sdc $mode_sdc

# Sign-off propagates the clocks in every mode, so the written SDC does so
# too, whether or not the mode's SDC has measured the tree.
set_propagated_clock [all_clocks]

# The top level gets each mode as the block is signed off in it: clocks,
# port budgets, drivers and loads, case analysis, exceptions and derates.
# The functional budgets name a register pin of the block, so they apply
# with the block's netlist, not with its Liberty.
set sdc $::env(HANDOFF_DIR)/iseran_fec_$mode.sdc
write_sdc -no_timestamp $sdc

set handle [open $sdc]
set text [read $handle]
close $handle
set clocks [regexp -all -line {^create_clock } $text]
set delays [regexp -all -line {^set_(input|output|max)_delay } $text]
puts "[file tail $sdc]: [file size $sdc] bytes, $clocks clocks, $delays port and path delays"
if {$clocks != 2 || $delays == 0} {
  puts "ERROR: $sdc lacks its clocks or delays"
  exit 1
}
