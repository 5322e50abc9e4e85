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

# ============================================================================
# Ports
# ============================================================================

# The specification gives no port budget in shift mode. Every data port is
# bounded to a quarter of the shift period instead, so that none is left
# untimed while the chains shift.
set shift_inputs [get_ports -filter "direction == input" \
  {tx_in_* tx_out_* rx_in_* rx_out_* rx_rebuild_* host_in_* axil_* scan_in[*]}]
set_max_delay 2500 -ignore_clock_latency -from $shift_inputs
set_max_delay 2500 -ignore_clock_latency -to [all_outputs]
