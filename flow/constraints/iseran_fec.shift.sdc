# ============================================================================
# iseran_fec.shift.sdc : scan shift mode constraints
# ============================================================================

set core_period 10000
set cfg_period  10000
source flow/constraints/iseran_fec.common.sdc

# Shift mode holds the test controls high, which opens every clock gate,
# selects the scan inputs and drives the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ============================================================================
# Scan chains
# ============================================================================

# The specification gives the scan ports no budget. The NIC is given 7.5 ns
# of the shift cycle outside the pins on both sides, and the block keeps the
# 2.5 ns that bounds its other ports in this mode.
set scan_outside 7500

# scan_stitch.tcl gives the cfg_clk flops the first chains (0 and 1, by their
# share of the flops) and the core_clk flops the rest. The hand-off check
# holds these clocks to the ones that the shift-mode model finds.
set cfg_scan_in  [get_ports {scan_in[0] scan_in[1]}]
set cfg_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 2} {$chain < 32} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# cfg_clk chains
set_input_delay  {*}$cfg_outside -max $scan_outside $cfg_scan_in
set_input_delay  {*}$cfg_outside -min 0             $cfg_scan_in
set_output_delay {*}$cfg_outside -max $scan_outside $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0             $cfg_scan_out

# core_clk chains
set_input_delay  {*}$core_outside -max $scan_outside $core_scan_in
set_input_delay  {*}$core_outside -min 0             $core_scan_in
set_output_delay {*}$core_outside -max $scan_outside $core_scan_out
set_output_delay {*}$core_outside -min 0             $core_scan_out

# ============================================================================
# Data ports
# ============================================================================

# The specification gives no port budget in shift mode. Every data port is
# bounded to a quarter of the shift period instead, so that none is left
# untimed while the chains shift.
set data_inputs  [get_ports -filter "direction == input"  {tx_in_* tx_out_* rx_in_* rx_out_* rx_rebuild_* host_in_* axil_*}]
set data_outputs [get_ports -filter "direction == output" {tx_in_* tx_out_* rx_in_* rx_out_* rx_rebuild_* host_out_* axil_*}]
set_max_delay 2500 -ignore_clock_latency -from $data_inputs
set_max_delay 2500 -ignore_clock_latency -to   $data_outputs
