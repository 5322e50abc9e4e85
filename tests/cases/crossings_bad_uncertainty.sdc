# ============================================================================
# crossings_bad_uncertainty.sdc : hold uncertainty raised on the crossings
# ============================================================================

set_clock_uncertainty -hold 208 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 208 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
