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
# The closed engine is the start. The change removes the gates that fed
# only the old merge results, as the ECO's patch step lists them.
[frozen]
start  = "build/engine/final.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the late change replaces these gates of the merge's rounding, which fed only the old fraction bits and the tied status[6]"
except = [
    "_068783_",
    "_068784_",
    "_068785_",
    "_068787_",
    "_068788_",
    "_068789_",
    "_068790_",
    "_068791_",
    "_068792_",
    "_068793_",
    "_068794_",
    "_068795_",
    "_068796_",
    "_068797_",
    "_068798_",
    "_068799_",
    "_068800_",
    "_068801_",
    "_068802_",
    "_068803_",
    "_068804_",
    "_068805_",
    "_068806_",
    "_068807_",
    "_068808_",
    "_068809_",
    "_068810_",
    "_068812_",
    "_068814_",
    "_068816_",
    "_068817_",
    "_068818_",
    "_068819_",
    "_068820_",
    "_068821_",
    "_068822_",
    "_068823_",
    "_068825_",
    "_068826_",
    "_068827_",
    "_068829_",
    "_068832_",
    "_068834_",
    "_068837_",
    "_068838_",
    "_068840_",
    "_068869_",
    "_068871_",
    "_075295_",
    "_075553_",
    "_075555_",
    "_075557_",
    "_075577_",
    "_075579_",
    "_075582_",
    "_075583_",
    "_075584_",
    "_075585_",
    "_075586_",
    "_075587_",
    "_075588_",
    "_075589_",
    "_075590_",
    "_075591_",
    "_075592_",
    "_075593_",
    "_075594_",
    "_075595_",
    "_075596_",
    "_075597_",
    "_075598_",
    "_075599_",
    "_075600_",
    "_075601_",
    "_075602_",
    "_075603_",
    "_075604_",
    "_075605_",
    "_075608_",
    "_075609_",
    "_075610_",
    "_075612_",
    "_075613_",
    "_075614_",
    "_075620_",
    "_075621_",
    "_075622_",
    "_075624_",
    "_075626_",
    "_075634_",
    "_075636_",
    "_075745_",
    "_075788_",
    "_075789_",
    "_080479_",
    "_080480_",
    "_080481_",
    "_080482_",
    "_080483_",
    "_080484_",
    "_080486_",
    "_080489_",
    "_080490_",
    "_080492_",
    "_080493_",
    "_080494_",
    "_080495_",
    "_080496_",
    "_080497_",
    "_080498_",
    "_080499_",
    "_080500_",
    "_080501_",
    "_080502_",
    "_080503_",
    "_080505_",
    "_080506_",
    "_080507_",
    "_080509_",
    "_080511_",
    "_080514_",
    "_080515_",
    "_080516_",
    "_080520_",
    "_080522_",
    "_080523_",
    "_080524_",
    "_080525_",
    "_080526_",
    "_080527_",
    "_080557_",
    "_080558_",
    "_080560_",
    "_083205_",
    "_083221_",
    "_083223_",
    "_083226_",
    "_083227_",
    "_083228_",
    "_083229_",
    "_083231_",
    "_083234_",
    "_083235_",
    "_083236_",
    "_083238_",
    "_083240_",
    "_083242_",
    "_083244_",
    "_083246_",
    "_083249_",
    "_083250_",
    "_083251_",
    "_083252_",
    "_083253_",
    "_083257_",
    "_083258_",
    "_083259_",
    "_083262_",
    "_083264_",
    "_083267_",
    "_083270_",
    "_083271_",
    "_083386_",
    "_083424_",
    "_083425_",
    "_083427_",
    "_099132_",
    "_099457_",
    "_099529_",
    "_099530_",
    "_099573_",
    "_099574_",
    "place4021",
    "place4484",
    "place5104",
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
max    = 250

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
