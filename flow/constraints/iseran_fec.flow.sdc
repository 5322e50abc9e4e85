# ============================================================================
# iseran_fec.flow.sdc : implementation constraints, both modes at once
# ============================================================================

set core_period 1000
set cfg_period  2000
source flow/constraints/iseran_fec.common.sdc

# scan_en is left free here, unlike in the mode files, so that repair sees
# the functional paths and the shift paths in one session.

# test_mode only selects the reset bypass, whose paths run from the reset
# pins to the outputs and exist only in test. Shift mode times them at 10 ns,
# so the flow holds the pin at 0 and repair does not chase them at 1 GHz.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/iseran_fec.ports.sdc

# ============================================================================
# Test ports
# ============================================================================

# The flow times the test ports against core_clk with half a period on each
# side, a little tighter than the bounds of the mode files, so that the chain
# ends get repaired.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en test_mode}]

# A scan input reaches the first flop of its chain over 60 to 240 um of
# wire, which global route estimated 17 ps slower than the extraction in
# run 21, so its repair left scan_in[2] 4.1 ps short of hold at FF in mode
# shift. With 20 ps more hold to repair than the shift SDC's minimum of 0,
# run 24 still left scan_in[0] 0.41 ps short, so these 32 paths get 30 ps.
set_input_delay  {*}$core_outside -min -30 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]

# scan_en reaches every scan flop and is held constant in both sign-off
# modes. It only has to settle within a shift cycle of 10 ns, so its paths
# are bounded by that and not by the 1 GHz clock, which its fanout of nine
# thousand pins could never meet. Hold from the pin stays checked.
set_max_delay 9000 -from [get_ports scan_en]

# ============================================================================
# Fanout
# ============================================================================

# The placement estimate of a net's wire delay falls further short of the
# extraction the more loads the net has: a 52-load buffer of run 14 had 12.6
# ps estimated against 52.3 ps extracted, more than its setup miss. Repair
# keeps nets to 20 loads, where the two agree within about 1.2 times.
set_max_fanout 20 [current_design]
