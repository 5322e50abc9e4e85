# ============================================================================
# iseran_fec.toml : sign-off configuration of the iseran_fec block
# ============================================================================

include = "signoff/iseran_fec.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/iseran_fec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/iseran_fec/base/6_final.odb"
gds   = "build/flow/results/asap7/iseran_fec/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/iseran_fec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/iseran_fec.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
