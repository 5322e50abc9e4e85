# ============================================================================
# flow_bad_port.sdc : functional constraints naming a missing port
# ============================================================================
# expect: names objects that do not exist

source flow/constraints/iseran_fec.func.sdc

# The reset port is misspelled on purpose.
set_false_path -hold -from [get_ports core_reset_n]
