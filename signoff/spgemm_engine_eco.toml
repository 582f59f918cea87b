# ============================================================================
# spgemm_engine_eco.toml : sign-off of the engine after the late change
# ============================================================================
# Written by flow/eco/configs.py from spgemm_engine.toml
# and the ECO's list of removed cells. Change the
# generator and run it again rather than editing this file.

include = "signoff/spgemm_engine.limits.toml"
design  = "designs/spgemm_engine_eco.json"

# The patched RTL's netlist, synthesized with the engine's settings, is
# the reference for the ECO layout.
[files]
synth = "build/eco/engine/synth/results/asap7/spgemm_engine/base/1_2_yosys.v"
odb   = "build/eco/engine/final.odb"
gds   = "build/eco/engine/final.gds"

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
# The closed engine is the start. The change removes the cells that fed
# only the old write data, as the ECO's patch step lists them.
[frozen]
start  = "build/engine/final.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the late change replaces these inverters and buffers between the merges' 92 registered fraction bits and the accumulators' write data, which the flush select now drives"
except = [
    "_053268_",
    "_053271_",
    "_053277_",
    "_053297_",
    "_053325_",
    "_053333_",
    "_053334_",
    "_053335_",
    "_053336_",
    "_053337_",
    "_053338_",
    "_053339_",
    "_053340_",
    "_053341_",
    "_053342_",
    "_053343_",
    "_053344_",
    "_053345_",
    "_053346_",
    "_053347_",
    "_053348_",
    "_053349_",
    "_053350_",
    "_053351_",
    "_053352_",
    "_053353_",
    "_053354_",
    "_053362_",
    "_053363_",
    "_053364_",
    "_053365_",
    "_053366_",
    "_053367_",
    "_053368_",
    "_053369_",
    "_053370_",
    "_053371_",
    "_053372_",
    "_053373_",
    "_053374_",
    "_053375_",
    "_053376_",
    "_053377_",
    "_053378_",
    "_053379_",
    "_053380_",
    "_053381_",
    "_053382_",
    "_053383_",
    "_053391_",
    "_053392_",
    "_053393_",
    "_053394_",
    "_053395_",
    "_053396_",
    "_053397_",
    "_053398_",
    "_053399_",
    "_053400_",
    "_053401_",
    "_053402_",
    "_053403_",
    "_053404_",
    "_053405_",
    "_053406_",
    "_053407_",
    "_053408_",
    "_053409_",
    "_053410_",
    "_053411_",
    "_053426_",
    "_053434_",
    "_053435_",
    "_053436_",
    "_053437_",
    "_053438_",
    "_053439_",
    "_053440_",
    "_053441_",
    "_053442_",
    "_053443_",
    "_053444_",
    "_053445_",
    "_053446_",
    "_053447_",
    "_053448_",
    "_053449_",
    "_053450_",
    "_053451_",
    "_053452_",
    "_053453_",
    "_053454_",
    "hold11580",
    "hold11619",
    "hold11624",
    "hold11640",
    "hold11657",
    "hold11658",
    "hold11718",
    "hold11727",
    "hold11743",
    "hold11756",
    "hold11761",
    "hold11767",
    "hold11793",
    "hold11796",
    "hold8160",
    "hold8161",
    "hold8206",
    "hold8260",
    "hold8261",
    "hold8323",
    "hold8390",
    "hold8401",
    "hold8424",
    "hold8428",
    "hold8436",
    "hold8442",
    "hold8444",
    "hold8447",
    "hold8452",
    "hold8459",
    "hold8466",
    "hold8469",
    "hold8471",
    "hold8473",
    "hold8476",
    "hold8477",
    "hold8488",
    "hold8489",
    "hold8492",
    "hold8496",
    "hold8501",
    "hold8508",
    "hold8516",
    "hold8518",
    "hold8540",
    "hold8542",
    "hold8548",
    "hold8563",
    "hold8573",
    "hold8591",
    "hold8602",
    "hold8629",
    "hold8650",
    "hold8651",
    "hold8658",
    "hold8685",
    "hold8691",
    "hold8708",
    "hold8719",
    "hold8735",
    "hold9162",
    "hold9428",
    "hold9443",
    "hold9505",
    "hold9514",
    "hold9551",
    "hold9582",
    "hold9818",
    "hold9823",
    "hold9869",
    "hold9888",
    "place5575",
    "place5576",
    "place5577",
    "place5578",
    "place5579",
    "place5580",
    "place5581",
    "place5582",
    "place5583",
    "place5584",
    "place5585",
    "place5586",
    "place5587",
    "place5588",
    "place5589",
    "place5590",
    "place5591",
    "place5592",
    "place5593",
    "place5594",
    "place5595",
    "place5603",
    "place5604",
    "place5605",
    "place5606",
    "place5607",
    "place5608",
    "place5609",
    "place5610",
    "place5611",
    "place5612",
    "place5613",
    "place5614",
    "place5615",
    "place5616",
    "place5617",
    "place5618",
    "place5619",
    "place5620",
    "place5621",
    "place5622",
    "place5623",
    "place5624",
    "place5632",
    "place5633",
    "place5634",
    "place5635",
    "place5636",
    "place5637",
    "place5638",
    "place5639",
    "place5640",
    "place5641",
    "place5642",
    "place5643",
    "place5644",
    "place5645",
    "place5646",
    "place5647",
    "place5648",
    "place5649",
    "place5650",
    "place5651",
    "place5652",
    "place5653",
    "place5661",
    "place5662",
    "place5663",
    "place5664",
    "place5665",
    "place5666",
    "place5667",
    "place5668",
    "place5669",
    "place5670",
    "place5671",
    "place5672",
    "place5673",
    "place5674",
    "place5675",
    "place5676",
    "place5677",
    "place5678",
    "place5679",
    "place5680",
    "place5681",
    "place5682",
    "place5690",
    "place5696",
    "place5700",
    "place5703",
    "place5706",
]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Bounds taken from the change: the new cones of the flushed fraction bits,
# the overflow flags and status[6], with their repair buffers.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 280

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
