# ============================================================================
# spgemm_engine_spare.toml : sign-off of the engine with spare cells
# ============================================================================

include = "signoff/spgemm_engine.limits.toml"
design  = "designs/spgemm_engine_eco.json"

# The patched RTL's netlist, synthesized with the engine's settings, stays
# the reference, since spares add no function.
[files]
synth = "build/eco/engine/synth/results/asap7/spgemm_engine/base/1_2_yosys.v"
odb   = "build/spare/engine/final.odb"
gds   = "build/spare/engine/final.gds"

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
# status[6] carries the overflow flag after the change.
[[allow]]
what   = "constant_output"
names  = ["status[7]"]
reason = "the spare status bit is zero, as the interface specification defines it"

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
# The released engine with the late change is the start. Spare islands go
# into free sites, so no start cell moves or goes.
[frozen]
start = "build/eco/engine/final.odb"
keep  = ["outline", "pins", "pin_order", "placement"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# 32 islands of 20 spares and 2 ties. The rerouted nets are the 64 tie
# nets, the clock leaves that take the 64 spare flops (at most 64), the
# nets of pins that the router found without an access point beside the
# new cells, and neighbours that it tears up to clear its markers.
# Run P1 rerouted 350 nets by the sign-off count: the 64 tie nets, 53
# leaves and about 230 neighbours, one for every three new cells. One
# neighbour for every two new cells is allowed, so the bound is
# 64 + 64 + 352 = 480.
[[goal]]
figure = "cells_added"
max    = 704

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 480
