# ============================================================================
# spgemm_engine_flag.toml : sign-off of the engine with the flush flag
# ============================================================================

include = "signoff/spgemm_engine.limits.toml"
design  = "designs/spgemm_engine_flag.json"

# The netlist of the RTL with both patches, synthesized with the engine's
# settings, is the reference for the metal-only layout.
[files]
synth = "build/flag/engine/synth/results/asap7/spgemm_engine/base/1_2_yosys.v"
odb   = "build/flag/engine/final.odb"
gds   = "build/flag/engine/final.gds"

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
# The start is the engine with the late change and its spare cells. The
# flush flag is wired from those spares, so every cell and the fill keep
# their places and only the metal above them changes.
[frozen]
start  = "build/spare/engine/final.odb"
keep   = ["outline", "pins", "pin_order", "placement", "base_layers"]
reason = "the flush flag is a metal-only change: its gates and flops are spare cells of the start layout"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Nets that the change may reroute, counted from the RTL:
#
#   per lane   31 bits of the registered word, stage_valid[5],
#              about 8 nets inside the spare gates, flag D and Q    ~  42
#   4 lanes                                                         ~ 168
#   engine     OR of the four flags, sticky gate, D of status[7]
#              and its output net                                   ~   5
#   shared     clock, scan_en, reset, and two nets at each of the
#              five new flops' places in the chains                 ~  13
#   total                                                           ~ 186
#
# The bound of 250 leaves about a third for detours around the nets
# already routed.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 250
