# ============================================================================
# spgemm_cluster_rel12.toml : sign-off of the cluster of release 1.2
# ============================================================================

include = "signoff/spgemm_cluster.limits.toml"
design  = "designs/spgemm_cluster_rel12.json"

# The engine's views and GDS are those the cluster was built and streamed
# with. A layout kept from an earlier engine names its folder and that
# engine's files with -D.
[vars]
layout       = "build/rel12/cluster"
engine_views = "build/rel12/cluster/engine"
engine_gds   = "build/rel12/engine/final.gds"

[files]
synth = "build/rel12/cluster/synth/1_2_yosys.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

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
# The four engines are release 1.2's engine. Its LEF and timing views are
# written from its database by flow/cluster/abstract.tcl, one session a
# corner, and rest on typical-only SRAM views, so every figure that uses
# them is an estimate.
[[macro]]
name = "spgemm_engine"
lef  = "$engine_views/spgemm_engine.lef"
gds  = "$engine_gds"
lib  = { slow = "$engine_views/spgemm_engine_SS.lib", typical = "$engine_views/spgemm_engine_TT.lib", fast = "$engine_views/spgemm_engine_FF.lib" }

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
# Each engine draws the power of release 1.2's engine in its sign-off run
# (run G3, the workload at TT): 53.8 mW, of which 42.1 mW in its SRAMs.
[power]
macro_mw.spgemm_engine = 53.8

# Feed points of the chip's bumps: VDD and VSS each on a 50 um grid, the
# VSS grid offset by 25 um along both axes, 35 bumps a rail with every
# 16 um pad wholly on the die. Each bump feeds the M9 straps of its rail
# under its pad (three at the 5.4 um pitch) at three points each. The grid
# is an assumption about the chip.
# The lists below are those that flow/cluster/bumps.tcl wrote for the
# closed cluster, whose outline and grid the metal-only layout keeps.
sources.VDD = [
    ["M9", 10.000, 7.540],
    ["M9", 10.000, 13.540],
    ["M9", 10.000, 19.540],
    ["M9", 15.400, 7.540],
    ["M9", 15.400, 13.540],
    ["M9", 15.400, 19.540],
    ["M9", 20.800, 7.540],
    ["M9", 20.800, 13.540],
    ["M9", 20.800, 19.540],
    ["M9", 10.000, 57.540],
    ["M9", 10.000, 63.540],
    ["M9", 10.000, 69.540],
    ["M9", 15.400, 57.540],
    ["M9", 15.400, 63.540],
    ["M9", 15.400, 69.540],
    ["M9", 20.800, 57.540],
    ["M9", 20.800, 63.540],
    ["M9", 20.800, 69.540],
    ["M9", 10.000, 107.540],
    ["M9", 10.000, 113.540],
    ["M9", 10.000, 119.540],
    ["M9", 15.400, 107.540],
    ["M9", 15.400, 113.540],
    ["M9", 15.400, 119.540],
    ["M9", 20.800, 107.540],
    ["M9", 20.800, 113.540],
    ["M9", 20.800, 119.540],
    ["M9", 10.000, 157.540],
    ["M9", 10.000, 163.540],
    ["M9", 10.000, 169.540],
    ["M9", 15.400, 157.540],
    ["M9", 15.400, 163.540],
    ["M9", 15.400, 169.540],
    ["M9", 20.800, 157.540],
    ["M9", 20.800, 163.540],
    ["M9", 20.800, 169.540],
    ["M9", 10.000, 207.540],
    ["M9", 10.000, 213.540],
    ["M9", 10.000, 219.540],
    ["M9", 15.400, 207.540],
    ["M9", 15.400, 213.540],
    ["M9", 15.400, 219.540],
    ["M9", 20.800, 207.540],
    ["M9", 20.800, 213.540],
    ["M9", 20.800, 219.540],
    ["M9", 10.000, 257.540],
    ["M9", 10.000, 263.540],
    ["M9", 10.000, 269.540],
    ["M9", 15.400, 257.540],
    ["M9", 15.400, 263.540],
    ["M9", 15.400, 269.540],
    ["M9", 20.800, 257.540],
    ["M9", 20.800, 263.540],
    ["M9", 20.800, 269.540],
    ["M9", 10.000, 307.540],
    ["M9", 10.000, 313.540],
    ["M9", 10.000, 319.540],
    ["M9", 15.400, 307.540],
    ["M9", 15.400, 313.540],
    ["M9", 15.400, 319.540],
    ["M9", 20.800, 307.540],
    ["M9", 20.800, 313.540],
    ["M9", 20.800, 319.540],
    ["M9", 58.600, 7.540],
    ["M9", 58.600, 13.540],
    ["M9", 58.600, 19.540],
    ["M9", 64.000, 7.540],
    ["M9", 64.000, 13.540],
    ["M9", 64.000, 19.540],
    ["M9", 69.400, 7.540],
    ["M9", 69.400, 13.540],
    ["M9", 69.400, 19.540],
    ["M9", 58.600, 57.540],
    ["M9", 58.600, 63.540],
    ["M9", 58.600, 69.540],
    ["M9", 64.000, 57.540],
    ["M9", 64.000, 63.540],
    ["M9", 64.000, 69.540],
    ["M9", 69.400, 57.540],
    ["M9", 69.400, 63.540],
    ["M9", 69.400, 69.540],
    ["M9", 58.600, 107.540],
    ["M9", 58.600, 113.540],
    ["M9", 58.600, 119.540],
    ["M9", 64.000, 107.540],
    ["M9", 64.000, 113.540],
    ["M9", 64.000, 119.540],
    ["M9", 69.400, 107.540],
    ["M9", 69.400, 113.540],
    ["M9", 69.400, 119.540],
    ["M9", 58.600, 157.540],
    ["M9", 58.600, 163.540],
    ["M9", 58.600, 169.540],
    ["M9", 64.000, 157.540],
    ["M9", 64.000, 163.540],
    ["M9", 64.000, 169.540],
    ["M9", 69.400, 157.540],
    ["M9", 69.400, 163.540],
    ["M9", 69.400, 169.540],
    ["M9", 58.600, 207.540],
    ["M9", 58.600, 213.540],
    ["M9", 58.600, 219.540],
    ["M9", 64.000, 207.540],
    ["M9", 64.000, 213.540],
    ["M9", 64.000, 219.540],
    ["M9", 69.400, 207.540],
    ["M9", 69.400, 213.540],
    ["M9", 69.400, 219.540],
    ["M9", 58.600, 257.540],
    ["M9", 58.600, 263.540],
    ["M9", 58.600, 269.540],
    ["M9", 64.000, 257.540],
    ["M9", 64.000, 263.540],
    ["M9", 64.000, 269.540],
    ["M9", 69.400, 257.540],
    ["M9", 69.400, 263.540],
    ["M9", 69.400, 269.540],
    ["M9", 58.600, 307.540],
    ["M9", 58.600, 313.540],
    ["M9", 58.600, 319.540],
    ["M9", 64.000, 307.540],
    ["M9", 64.000, 313.540],
    ["M9", 64.000, 319.540],
    ["M9", 69.400, 307.540],
    ["M9", 69.400, 313.540],
    ["M9", 69.400, 319.540],
    ["M9", 107.200, 7.540],
    ["M9", 107.200, 13.540],
    ["M9", 107.200, 19.540],
    ["M9", 112.600, 7.540],
    ["M9", 112.600, 13.540],
    ["M9", 112.600, 19.540],
    ["M9", 118.000, 7.540],
    ["M9", 118.000, 13.540],
    ["M9", 118.000, 19.540],
    ["M9", 107.200, 57.540],
    ["M9", 107.200, 63.540],
    ["M9", 107.200, 69.540],
    ["M9", 112.600, 57.540],
    ["M9", 112.600, 63.540],
    ["M9", 112.600, 69.540],
    ["M9", 118.000, 57.540],
    ["M9", 118.000, 63.540],
    ["M9", 118.000, 69.540],
    ["M9", 107.200, 107.540],
    ["M9", 107.200, 113.540],
    ["M9", 107.200, 119.540],
    ["M9", 112.600, 107.540],
    ["M9", 112.600, 113.540],
    ["M9", 112.600, 119.540],
    ["M9", 118.000, 107.540],
    ["M9", 118.000, 113.540],
    ["M9", 118.000, 119.540],
    ["M9", 107.200, 157.540],
    ["M9", 107.200, 163.540],
    ["M9", 107.200, 169.540],
    ["M9", 112.600, 157.540],
    ["M9", 112.600, 163.540],
    ["M9", 112.600, 169.540],
    ["M9", 118.000, 157.540],
    ["M9", 118.000, 163.540],
    ["M9", 118.000, 169.540],
    ["M9", 107.200, 207.540],
    ["M9", 107.200, 213.540],
    ["M9", 107.200, 219.540],
    ["M9", 112.600, 207.540],
    ["M9", 112.600, 213.540],
    ["M9", 112.600, 219.540],
    ["M9", 118.000, 207.540],
    ["M9", 118.000, 213.540],
    ["M9", 118.000, 219.540],
    ["M9", 107.200, 257.540],
    ["M9", 107.200, 263.540],
    ["M9", 107.200, 269.540],
    ["M9", 112.600, 257.540],
    ["M9", 112.600, 263.540],
    ["M9", 112.600, 269.540],
    ["M9", 118.000, 257.540],
    ["M9", 118.000, 263.540],
    ["M9", 118.000, 269.540],
    ["M9", 107.200, 307.540],
    ["M9", 107.200, 313.540],
    ["M9", 107.200, 319.540],
    ["M9", 112.600, 307.540],
    ["M9", 112.600, 313.540],
    ["M9", 112.600, 319.540],
    ["M9", 118.000, 307.540],
    ["M9", 118.000, 313.540],
    ["M9", 118.000, 319.540],
    ["M9", 161.200, 7.540],
    ["M9", 161.200, 13.540],
    ["M9", 161.200, 19.540],
    ["M9", 166.600, 7.540],
    ["M9", 166.600, 13.540],
    ["M9", 166.600, 19.540],
    ["M9", 172.000, 7.540],
    ["M9", 172.000, 13.540],
    ["M9", 172.000, 19.540],
    ["M9", 161.200, 57.540],
    ["M9", 161.200, 63.540],
    ["M9", 161.200, 69.540],
    ["M9", 166.600, 57.540],
    ["M9", 166.600, 63.540],
    ["M9", 166.600, 69.540],
    ["M9", 172.000, 57.540],
    ["M9", 172.000, 63.540],
    ["M9", 172.000, 69.540],
    ["M9", 161.200, 107.540],
    ["M9", 161.200, 113.540],
    ["M9", 161.200, 119.540],
    ["M9", 166.600, 107.540],
    ["M9", 166.600, 113.540],
    ["M9", 166.600, 119.540],
    ["M9", 172.000, 107.540],
    ["M9", 172.000, 113.540],
    ["M9", 172.000, 119.540],
    ["M9", 161.200, 157.540],
    ["M9", 161.200, 163.540],
    ["M9", 161.200, 169.540],
    ["M9", 166.600, 157.540],
    ["M9", 166.600, 163.540],
    ["M9", 166.600, 169.540],
    ["M9", 172.000, 157.540],
    ["M9", 172.000, 163.540],
    ["M9", 172.000, 169.540],
    ["M9", 161.200, 207.540],
    ["M9", 161.200, 213.540],
    ["M9", 161.200, 219.540],
    ["M9", 166.600, 207.540],
    ["M9", 166.600, 213.540],
    ["M9", 166.600, 219.540],
    ["M9", 172.000, 207.540],
    ["M9", 172.000, 213.540],
    ["M9", 172.000, 219.540],
    ["M9", 161.200, 257.540],
    ["M9", 161.200, 263.540],
    ["M9", 161.200, 269.540],
    ["M9", 166.600, 257.540],
    ["M9", 166.600, 263.540],
    ["M9", 166.600, 269.540],
    ["M9", 172.000, 257.540],
    ["M9", 172.000, 263.540],
    ["M9", 172.000, 269.540],
    ["M9", 161.200, 307.540],
    ["M9", 161.200, 313.540],
    ["M9", 161.200, 319.540],
    ["M9", 166.600, 307.540],
    ["M9", 166.600, 313.540],
    ["M9", 166.600, 319.540],
    ["M9", 172.000, 307.540],
    ["M9", 172.000, 313.540],
    ["M9", 172.000, 319.540],
    ["M9", 209.800, 7.540],
    ["M9", 209.800, 13.540],
    ["M9", 209.800, 19.540],
    ["M9", 215.200, 7.540],
    ["M9", 215.200, 13.540],
    ["M9", 215.200, 19.540],
    ["M9", 220.600, 7.540],
    ["M9", 220.600, 13.540],
    ["M9", 220.600, 19.540],
    ["M9", 209.800, 57.540],
    ["M9", 209.800, 63.540],
    ["M9", 209.800, 69.540],
    ["M9", 215.200, 57.540],
    ["M9", 215.200, 63.540],
    ["M9", 215.200, 69.540],
    ["M9", 220.600, 57.540],
    ["M9", 220.600, 63.540],
    ["M9", 220.600, 69.540],
    ["M9", 209.800, 107.540],
    ["M9", 209.800, 113.540],
    ["M9", 209.800, 119.540],
    ["M9", 215.200, 107.540],
    ["M9", 215.200, 113.540],
    ["M9", 215.200, 119.540],
    ["M9", 220.600, 107.540],
    ["M9", 220.600, 113.540],
    ["M9", 220.600, 119.540],
    ["M9", 209.800, 157.540],
    ["M9", 209.800, 163.540],
    ["M9", 209.800, 169.540],
    ["M9", 215.200, 157.540],
    ["M9", 215.200, 163.540],
    ["M9", 215.200, 169.540],
    ["M9", 220.600, 157.540],
    ["M9", 220.600, 163.540],
    ["M9", 220.600, 169.540],
    ["M9", 209.800, 207.540],
    ["M9", 209.800, 213.540],
    ["M9", 209.800, 219.540],
    ["M9", 215.200, 207.540],
    ["M9", 215.200, 213.540],
    ["M9", 215.200, 219.540],
    ["M9", 220.600, 207.540],
    ["M9", 220.600, 213.540],
    ["M9", 220.600, 219.540],
    ["M9", 209.800, 257.540],
    ["M9", 209.800, 263.540],
    ["M9", 209.800, 269.540],
    ["M9", 215.200, 257.540],
    ["M9", 215.200, 263.540],
    ["M9", 215.200, 269.540],
    ["M9", 220.600, 257.540],
    ["M9", 220.600, 263.540],
    ["M9", 220.600, 269.540],
    ["M9", 209.800, 307.540],
    ["M9", 209.800, 313.540],
    ["M9", 209.800, 319.540],
    ["M9", 215.200, 307.540],
    ["M9", 215.200, 313.540],
    ["M9", 215.200, 319.540],
    ["M9", 220.600, 307.540],
    ["M9", 220.600, 313.540],
    ["M9", 220.600, 319.540],
]
sources.VSS = [
    ["M9", 34.400, 32.540],
    ["M9", 34.400, 38.540],
    ["M9", 34.400, 44.540],
    ["M9", 39.800, 32.540],
    ["M9", 39.800, 38.540],
    ["M9", 39.800, 44.540],
    ["M9", 45.200, 32.540],
    ["M9", 45.200, 38.540],
    ["M9", 45.200, 44.540],
    ["M9", 34.400, 82.540],
    ["M9", 34.400, 88.540],
    ["M9", 34.400, 94.540],
    ["M9", 39.800, 82.540],
    ["M9", 39.800, 88.540],
    ["M9", 39.800, 94.540],
    ["M9", 45.200, 82.540],
    ["M9", 45.200, 88.540],
    ["M9", 45.200, 94.540],
    ["M9", 34.400, 132.540],
    ["M9", 34.400, 138.540],
    ["M9", 34.400, 144.540],
    ["M9", 39.800, 132.540],
    ["M9", 39.800, 138.540],
    ["M9", 39.800, 144.540],
    ["M9", 45.200, 132.540],
    ["M9", 45.200, 138.540],
    ["M9", 45.200, 144.540],
    ["M9", 34.400, 182.540],
    ["M9", 34.400, 188.540],
    ["M9", 34.400, 194.540],
    ["M9", 39.800, 182.540],
    ["M9", 39.800, 188.540],
    ["M9", 39.800, 194.540],
    ["M9", 45.200, 182.540],
    ["M9", 45.200, 188.540],
    ["M9", 45.200, 194.540],
    ["M9", 34.400, 232.540],
    ["M9", 34.400, 238.540],
    ["M9", 34.400, 244.540],
    ["M9", 39.800, 232.540],
    ["M9", 39.800, 238.540],
    ["M9", 39.800, 244.540],
    ["M9", 45.200, 232.540],
    ["M9", 45.200, 238.540],
    ["M9", 45.200, 244.540],
    ["M9", 34.400, 282.540],
    ["M9", 34.400, 288.540],
    ["M9", 34.400, 294.540],
    ["M9", 39.800, 282.540],
    ["M9", 39.800, 288.540],
    ["M9", 39.800, 294.540],
    ["M9", 45.200, 282.540],
    ["M9", 45.200, 288.540],
    ["M9", 45.200, 294.540],
    ["M9", 34.400, 332.540],
    ["M9", 34.400, 338.540],
    ["M9", 34.400, 344.540],
    ["M9", 39.800, 332.540],
    ["M9", 39.800, 338.540],
    ["M9", 39.800, 344.540],
    ["M9", 45.200, 332.540],
    ["M9", 45.200, 338.540],
    ["M9", 45.200, 344.540],
    ["M9", 83.000, 32.540],
    ["M9", 83.000, 38.540],
    ["M9", 83.000, 44.540],
    ["M9", 88.400, 32.540],
    ["M9", 88.400, 38.540],
    ["M9", 88.400, 44.540],
    ["M9", 93.800, 32.540],
    ["M9", 93.800, 38.540],
    ["M9", 93.800, 44.540],
    ["M9", 83.000, 82.540],
    ["M9", 83.000, 88.540],
    ["M9", 83.000, 94.540],
    ["M9", 88.400, 82.540],
    ["M9", 88.400, 88.540],
    ["M9", 88.400, 94.540],
    ["M9", 93.800, 82.540],
    ["M9", 93.800, 88.540],
    ["M9", 93.800, 94.540],
    ["M9", 83.000, 132.540],
    ["M9", 83.000, 138.540],
    ["M9", 83.000, 144.540],
    ["M9", 88.400, 132.540],
    ["M9", 88.400, 138.540],
    ["M9", 88.400, 144.540],
    ["M9", 93.800, 132.540],
    ["M9", 93.800, 138.540],
    ["M9", 93.800, 144.540],
    ["M9", 83.000, 182.540],
    ["M9", 83.000, 188.540],
    ["M9", 83.000, 194.540],
    ["M9", 88.400, 182.540],
    ["M9", 88.400, 188.540],
    ["M9", 88.400, 194.540],
    ["M9", 93.800, 182.540],
    ["M9", 93.800, 188.540],
    ["M9", 93.800, 194.540],
    ["M9", 83.000, 232.540],
    ["M9", 83.000, 238.540],
    ["M9", 83.000, 244.540],
    ["M9", 88.400, 232.540],
    ["M9", 88.400, 238.540],
    ["M9", 88.400, 244.540],
    ["M9", 93.800, 232.540],
    ["M9", 93.800, 238.540],
    ["M9", 93.800, 244.540],
    ["M9", 83.000, 282.540],
    ["M9", 83.000, 288.540],
    ["M9", 83.000, 294.540],
    ["M9", 88.400, 282.540],
    ["M9", 88.400, 288.540],
    ["M9", 88.400, 294.540],
    ["M9", 93.800, 282.540],
    ["M9", 93.800, 288.540],
    ["M9", 93.800, 294.540],
    ["M9", 83.000, 332.540],
    ["M9", 83.000, 338.540],
    ["M9", 83.000, 344.540],
    ["M9", 88.400, 332.540],
    ["M9", 88.400, 338.540],
    ["M9", 88.400, 344.540],
    ["M9", 93.800, 332.540],
    ["M9", 93.800, 338.540],
    ["M9", 93.800, 344.540],
    ["M9", 131.600, 32.540],
    ["M9", 131.600, 38.540],
    ["M9", 131.600, 44.540],
    ["M9", 137.000, 32.540],
    ["M9", 137.000, 38.540],
    ["M9", 137.000, 44.540],
    ["M9", 142.400, 32.540],
    ["M9", 142.400, 38.540],
    ["M9", 142.400, 44.540],
    ["M9", 131.600, 82.540],
    ["M9", 131.600, 88.540],
    ["M9", 131.600, 94.540],
    ["M9", 137.000, 82.540],
    ["M9", 137.000, 88.540],
    ["M9", 137.000, 94.540],
    ["M9", 142.400, 82.540],
    ["M9", 142.400, 88.540],
    ["M9", 142.400, 94.540],
    ["M9", 131.600, 132.540],
    ["M9", 131.600, 138.540],
    ["M9", 131.600, 144.540],
    ["M9", 137.000, 132.540],
    ["M9", 137.000, 138.540],
    ["M9", 137.000, 144.540],
    ["M9", 142.400, 132.540],
    ["M9", 142.400, 138.540],
    ["M9", 142.400, 144.540],
    ["M9", 131.600, 182.540],
    ["M9", 131.600, 188.540],
    ["M9", 131.600, 194.540],
    ["M9", 137.000, 182.540],
    ["M9", 137.000, 188.540],
    ["M9", 137.000, 194.540],
    ["M9", 142.400, 182.540],
    ["M9", 142.400, 188.540],
    ["M9", 142.400, 194.540],
    ["M9", 131.600, 232.540],
    ["M9", 131.600, 238.540],
    ["M9", 131.600, 244.540],
    ["M9", 137.000, 232.540],
    ["M9", 137.000, 238.540],
    ["M9", 137.000, 244.540],
    ["M9", 142.400, 232.540],
    ["M9", 142.400, 238.540],
    ["M9", 142.400, 244.540],
    ["M9", 131.600, 282.540],
    ["M9", 131.600, 288.540],
    ["M9", 131.600, 294.540],
    ["M9", 137.000, 282.540],
    ["M9", 137.000, 288.540],
    ["M9", 137.000, 294.540],
    ["M9", 142.400, 282.540],
    ["M9", 142.400, 288.540],
    ["M9", 142.400, 294.540],
    ["M9", 131.600, 332.540],
    ["M9", 131.600, 338.540],
    ["M9", 131.600, 344.540],
    ["M9", 137.000, 332.540],
    ["M9", 137.000, 338.540],
    ["M9", 137.000, 344.540],
    ["M9", 142.400, 332.540],
    ["M9", 142.400, 338.540],
    ["M9", 142.400, 344.540],
    ["M9", 185.600, 32.540],
    ["M9", 185.600, 38.540],
    ["M9", 185.600, 44.540],
    ["M9", 191.000, 32.540],
    ["M9", 191.000, 38.540],
    ["M9", 191.000, 44.540],
    ["M9", 196.400, 32.540],
    ["M9", 196.400, 38.540],
    ["M9", 196.400, 44.540],
    ["M9", 185.600, 82.540],
    ["M9", 185.600, 88.540],
    ["M9", 185.600, 94.540],
    ["M9", 191.000, 82.540],
    ["M9", 191.000, 88.540],
    ["M9", 191.000, 94.540],
    ["M9", 196.400, 82.540],
    ["M9", 196.400, 88.540],
    ["M9", 196.400, 94.540],
    ["M9", 185.600, 132.540],
    ["M9", 185.600, 138.540],
    ["M9", 185.600, 144.540],
    ["M9", 191.000, 132.540],
    ["M9", 191.000, 138.540],
    ["M9", 191.000, 144.540],
    ["M9", 196.400, 132.540],
    ["M9", 196.400, 138.540],
    ["M9", 196.400, 144.540],
    ["M9", 185.600, 182.540],
    ["M9", 185.600, 188.540],
    ["M9", 185.600, 194.540],
    ["M9", 191.000, 182.540],
    ["M9", 191.000, 188.540],
    ["M9", 191.000, 194.540],
    ["M9", 196.400, 182.540],
    ["M9", 196.400, 188.540],
    ["M9", 196.400, 194.540],
    ["M9", 185.600, 232.540],
    ["M9", 185.600, 238.540],
    ["M9", 185.600, 244.540],
    ["M9", 191.000, 232.540],
    ["M9", 191.000, 238.540],
    ["M9", 191.000, 244.540],
    ["M9", 196.400, 232.540],
    ["M9", 196.400, 238.540],
    ["M9", 196.400, 244.540],
    ["M9", 185.600, 282.540],
    ["M9", 185.600, 288.540],
    ["M9", 185.600, 294.540],
    ["M9", 191.000, 282.540],
    ["M9", 191.000, 288.540],
    ["M9", 191.000, 294.540],
    ["M9", 196.400, 282.540],
    ["M9", 196.400, 288.540],
    ["M9", 196.400, 294.540],
    ["M9", 185.600, 332.540],
    ["M9", 185.600, 338.540],
    ["M9", 185.600, 344.540],
    ["M9", 191.000, 332.540],
    ["M9", 191.000, 338.540],
    ["M9", 191.000, 344.540],
    ["M9", 196.400, 332.540],
    ["M9", 196.400, 338.540],
    ["M9", 196.400, 344.540],
    ["M9", 234.200, 32.540],
    ["M9", 234.200, 38.540],
    ["M9", 234.200, 44.540],
    ["M9", 239.600, 32.540],
    ["M9", 239.600, 38.540],
    ["M9", 239.600, 44.540],
    ["M9", 245.000, 32.540],
    ["M9", 245.000, 38.540],
    ["M9", 245.000, 44.540],
    ["M9", 234.200, 82.540],
    ["M9", 234.200, 88.540],
    ["M9", 234.200, 94.540],
    ["M9", 239.600, 82.540],
    ["M9", 239.600, 88.540],
    ["M9", 239.600, 94.540],
    ["M9", 245.000, 82.540],
    ["M9", 245.000, 88.540],
    ["M9", 245.000, 94.540],
    ["M9", 234.200, 132.540],
    ["M9", 234.200, 138.540],
    ["M9", 234.200, 144.540],
    ["M9", 239.600, 132.540],
    ["M9", 239.600, 138.540],
    ["M9", 239.600, 144.540],
    ["M9", 245.000, 132.540],
    ["M9", 245.000, 138.540],
    ["M9", 245.000, 144.540],
    ["M9", 234.200, 182.540],
    ["M9", 234.200, 188.540],
    ["M9", 234.200, 194.540],
    ["M9", 239.600, 182.540],
    ["M9", 239.600, 188.540],
    ["M9", 239.600, 194.540],
    ["M9", 245.000, 182.540],
    ["M9", 245.000, 188.540],
    ["M9", 245.000, 194.540],
    ["M9", 234.200, 232.540],
    ["M9", 234.200, 238.540],
    ["M9", 234.200, 244.540],
    ["M9", 239.600, 232.540],
    ["M9", 239.600, 238.540],
    ["M9", 239.600, 244.540],
    ["M9", 245.000, 232.540],
    ["M9", 245.000, 238.540],
    ["M9", 245.000, 244.540],
    ["M9", 234.200, 282.540],
    ["M9", 234.200, 288.540],
    ["M9", 234.200, 294.540],
    ["M9", 239.600, 282.540],
    ["M9", 239.600, 288.540],
    ["M9", 239.600, 294.540],
    ["M9", 245.000, 282.540],
    ["M9", 245.000, 288.540],
    ["M9", 245.000, 294.540],
    ["M9", 234.200, 332.540],
    ["M9", 234.200, 338.540],
    ["M9", 234.200, 344.540],
    ["M9", 239.600, 332.540],
    ["M9", 239.600, 338.540],
    ["M9", 239.600, 344.540],
    ["M9", 245.000, 332.540],
    ["M9", 245.000, 338.540],
    ["M9", 245.000, 344.540],
]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop reset synchronizer on its own clock"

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

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words: the register index is address bits 11:2 and bits 1:0 are not read, so an unaligned address reaches the word that holds it, as the interface specification states"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the top's four chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start holds release 1.1's die, rows and pins and its four engines, so
# that placement shows every engine where release 1.1 has it.
[frozen]
start  = "flow/start/spgemm_cluster.def"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.2's cluster keeps release 1.1's outline, frozen pins and engine places"

# ----------------------------------------------------------------------------
# Power and margin against release 1.1
# ----------------------------------------------------------------------------
# Release 1.1's cluster with the flush flag: setup +27.465 ps at SS and hold
# +5.778 ps at FF. The engines enter the power as fixed macro entries, so the
# top is compared on its own power less theirs, which is computed and
# recorded with no bound.
[[goal]]
figure = "top_logic_power_mw"
value  = "power_mw - macro_power_mw"

[[goal]]
figure = "setup_slack_ns"
min    = 0.027465

[[goal]]
figure = "hold_slack_ns"
min    = 0.005778
