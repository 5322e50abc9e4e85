# ============================================================================
# iseran_fec.flow.sdc : implementation constraints, both modes at once
# ============================================================================

set core_period 1000
set cfg_period  2000
source flow/constraints/iseran_fec.common.sdc

# scan_en and test_mode are left free here, unlike in the mode files, so that
# repair sees the functional paths and the shift paths in one session.

source flow/constraints/iseran_fec.ports.sdc

# ============================================================================
# Test ports
# ============================================================================

# The flow times the test ports against core_clk with half a period on each
# side, a little tighter than the bounds of the mode files, so that the scan
# enable tree and the chain ends get repaired.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]
