# ============================================================================
# cts_repair.tcl : slew, setup and hold repair after the tree
# ============================================================================

# The repair runs in a session of its own on the database that post_cts.tcl
# left, since repair_design crashed (dbNetwork::net) in the session that had
# restitched the scan chains and rebuilt the SRAM clocks, and not on the same
# database read afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

# as post_cts.tcl estimates the tree
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Global routing detours long nets, and the repair that follows it then
# buffered 158 nets (scan chain ends and scan enable branches among them),
# some over the SRAMs, where 17 buffers found no legal site (run 10). Those
# nets are buffered here with margin, while they can still be legalized.
#
# The SDC holds test_mode at 0, and the resizer leaves alone a net that is
# constant under case analysis, so the reset bypass gates kept their fanout
# (a NAND2x1 of test_mode drove 71 loads at 797 ps in run 13). Those nets
# switch in shift mode, so the case is lifted while the slew repair runs.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Hold repair may use the LVT delay cells HB1xp67 to HB4xp67, which the
# platform's *xp* pattern bars with the weak cells. Run 11 repaired the input
# ports' hold with about 7,700 plain buffers, about seven for each input bit,
# since its input registers sit behind port-enable gates and so are clocked
# after the mean arrival that the port delays count from.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
