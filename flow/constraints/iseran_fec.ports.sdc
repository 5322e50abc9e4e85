# ============================================================================
# iseran_fec.ports.sdc : functional port budgets
# ============================================================================
# Sourced after the clocks, the case analysis and the loads are set, because
# at_mean_arrival measures the tree with them in place.

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ============================================================================
# core_clk streams and host bus
# ============================================================================

# west: transport and DMA
set west_inputs  [get_ports -filter "direction == input"  {tx_in_* rx_out_* rx_rebuild_*}]
set west_outputs [get_ports -filter "direction == output" {tx_in_* rx_out_* rx_rebuild_*}]
set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# east: plane MAC
set east_inputs  [get_ports -filter "direction == input"  {rx_in_* tx_out_*}]
set east_outputs [get_ports -filter "direction == output" {rx_in_* tx_out_*}]
set_input_delay  {*}$core_outside -max 450 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# host-write bus, north in and south out
set_input_delay  {*}$core_outside -max 550 [get_ports host_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports host_in_*]
set_output_delay {*}$core_outside -max 550 [get_ports host_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports host_out_*]

# ============================================================================
# cfg_clk register slave
# ============================================================================

set axil_inputs  [get_ports -filter "direction == input"  axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs
