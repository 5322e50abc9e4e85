# ============================================================================
# iseran_fec.common.sdc : clocks, derates, drivers, loads and resets
# ============================================================================
# The including file sets core_period and cfg_period in ps.

# ============================================================================
# Clocks
# ============================================================================

# cfg_clk is core_clk divided by two outside the block, rising edges aligned,
# so the two are timed together.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  -waveform [list 0 [expr {$cfg_period / 2.0}]]  [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously. The bound keeps the pin to every
# synchronizer clear, and to the flops behind the test-mode bypass, within one
# core period. Release is timed at the synchronizer outputs, so the pin itself
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
