# ============================================================================
# spgemm_engine_rel12.toml : sign-off of the engine of release 1.2
# ============================================================================

include = "signoff/spgemm_engine.limits.toml"
design  = "designs/spgemm_engine_rel12.json"

# The netlist of the RTL with both late changes and the merge's clock gates,
# synthesized natively, is the one that the layout is built from.
[files]
synth = "build/rel12/engine/orfs/results/asap7/spgemm_engine/base/1_2_yosys.v"
odb   = "build/rel12/engine/final.odb"
gds   = "build/rel12/engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spgemm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spgemm_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input goes straight into a pin register and every output comes
# straight from one, both in the band along the pin edge. The engine keeps
# 250 ps of the 1.25 ns cycle for the port buffer, the wire in the band,
# setup or clock-to-output, and uncertainty; the spine keeps 1.0 ns from its
# register to the pin. The split does not depend on the orientation.
#
# Inputs may change 5 ps before the engine's mean clock arrival. In the
# routed cluster the spine's registers were clocked up to 68 ps (FF) and
# 91 ps (SS) ahead of it in both orientations. The engine's hold repair
# takes 5 ps of that, since each picosecond of hold buffering at FF costs
# about three at SS, where the input paths kept 17 ps. The cluster delays
# its data for the rest. Outputs were captured at least 9 ps ahead of the
# mean, so their minimum stays 0.
[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [-0.005, 1.0]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [-0.005, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "status*"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.005, 1.0]

# The chains are idle in functional mode and keep the split of the
# functional pins, since their first and last flops sit in the same band.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.005, 1.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]

# The tester drives and samples every pin with 4.0 ns of the 10 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test mode acts on the clock divider and the reset synchronizers, which are in the cluster, not in the engine"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start holds release 1.1's die, rows and pins and its eight SRAMs, so
# that placement shows every SRAM where release 1.1 has it.
[frozen]
start  = "flow/start/spgemm_engine.def"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.2's engine drops into release 1.1's cluster slot: same outline, pins, pin order and SRAM places"

# ----------------------------------------------------------------------------
# Power and margin against release 1.1
# ----------------------------------------------------------------------------
# Release 1.1's engine with the flush flag, run S4, on the same workload and
# power settings: logic power 17.451 mW, leakage 1.148 mW, setup +6.894 ps
# at SS and hold +3.280 ps at FF. The logic power goal is 85% of its figure.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 14.833

[[goal]]
figure = "leakage_power_mw"
max    = 1.148

[[goal]]
figure = "setup_slack_ns"
min    = 0.006894

[[goal]]
figure = "hold_slack_ns"
min    = 0.003280
