# ============================================================================
# iseran_fec.toml : sign-off configuration of the iseran_fec block
# ============================================================================

include = "signoff/iseran_fec.limits.toml"
design  = "design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# A layout of another flow variant or stage: -D variant=NAME, -D final=4_cts,
# -D stream=2_floorplan for the grid before routing (make floorplan-gds)
[vars]
variant = "base"
final   = "6_final"
stream  = "6_final"

[files]
synth = "build/flow/results/asap7/iseran_fec/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/iseran_fec/$variant/$final.odb"
gds   = "build/flow/results/asap7/iseran_fec/$variant/$stream.gds"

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

# The specification gives the scan ports no budget in shift mode. The block
# assumes these (integration notes, 4.3): the NIC keeps 7.5 ns of the 10 ns
# shift cycle outside the pins, with a minimum of 0 at both ends.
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
reason = "asserted asynchronously and released through the two-flop synchronizer of each domain; the other domain reads a synchronizer's output only through one flop of its own clock (core_in_reset_q on cfg_clk, cfg_running_q on core_clk), which takes the asynchronous assertion at one edge, so that every register behind it sees one value of the reset"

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
