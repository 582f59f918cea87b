# ============================================================================
# spgemm_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = "signoff/spgemm_cluster.limits.toml"
design  = "designs/spgemm_cluster.json"

[files]
synth = "build/cluster/synth/1_2_yosys.v"
odb   = "build/cluster/final.odb"
gds   = "build/cluster/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spgemm_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_cluster.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The chains are idle in functional mode. Their ports take the egress
# budget there, so that the paths through them stay timed at 1.25 ns.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.625]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.625]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The engine's LEF and timing views are written from the engine's database
# by flow/cluster/abstract.tcl, one session a corner. Until the engine is
# routed they rest on its placed database and a trial clock tree, and on
# typical-only SRAM views, so every figure that uses them is an estimate.
[[macro]]
name = "spgemm_engine"
lef  = "build/cluster/engine/spgemm_engine.lef"
gds  = "build/engine/final.gds"
lib  = { slow = "build/cluster/engine/spgemm_engine_SS.lib", typical = "build/cluster/engine/spgemm_engine_TT.lib", fast = "build/cluster/engine/spgemm_engine_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Estimate until the engine's own power run exists: 15.2 mW of SRAM power
# for IR analysis and 31 mW of cell power from report_power on the engine's
# power-grid database at TT, with 10% input activity and no wire load.
[power]
macro_mw.spgemm_engine = 46.2

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop reset synchronizer on its own clock"

# In shift mode test_mode bypasses both synchronizers, so the tester drives
# the resets straight onto the flops as inputs with the shift budget.
[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, and the tester holds both resets high while chains shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection bits are ignored, as the interface specification defines them"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, whose codes both have bit 0 clear"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the top's four chains are stitched after global placement"
