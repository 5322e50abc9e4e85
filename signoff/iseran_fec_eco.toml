# ============================================================================
# iseran_fec_eco.toml : sign-off of the metal-only spare-cell ECO
# ============================================================================

# The ECO variant of make eco-metal, judged against the locked limits and
# against its start, the base variant's final database. Included files may
# not override one another, so the settings of iseran_fec.toml that do not
# name files are repeated here and must follow that file.
include = "signoff/iseran_fec.limits.toml"
design  = "design.json"

related_clocks = [["core_clk", "cfg_clk"]]

# -D flow=DIR for a flow work folder other than build/flow
[vars]
flow    = "build/flow"
base    = "base"
variant = "eco_metal"

[files]
synth = "$flow/results/asap7/iseran_fec/$base/1_2_yosys.v"
odb   = "$flow/results/asap7/iseran_fec/$variant/6_final.odb"
gds   = "$flow/results/asap7/iseran_fec/$variant/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Only wires and vias may change: the spares already stand in the base
# layers, and the inverter pair keeps the function.
[frozen]
start = "$flow/results/asap7/iseran_fec/$base/6_final.odb"
keep  = ["base_layers", "pins", "outline", "logic"]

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
# Scan
# ============================================================================

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-flop synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizers, so the reset pins drive the flops directly while scan controls them"

# ============================================================================
# Constant outputs and unread inputs
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["rx_rebuild_tkeep", "rx_rebuild_tuser[26]", "rx_rebuild_tuser[27]", "rx_rebuild_tuser[28]",
          "rx_rebuild_tuser[30]", "rx_rebuild_tuser[31]", "rx_out_tuser[30]", "rx_out_tuser[31]",
          "tx_out_tuser[28]", "tx_out_tuser[31]"]
reason = "the interface datasheet (3.2, 4.3) fixes these: rebuilt fragments have tkeep all ones, and flag bits a stream does not define are driven 0"

[[allow]]
what   = "unread_input"
names  = ["tx_in_tuser[26]", "tx_in_tuser[27]", "tx_in_tuser[30]", "tx_in_tuser[31]",
          "rx_in_tuser[26]", "rx_in_tuser[27]", "rx_in_tuser[28]", "rx_in_tuser[31]"]
reason = "flag bits that the interface datasheet (3.2) leaves undefined on the inputs are ignored"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
