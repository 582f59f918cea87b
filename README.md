# SpGEMM cluster

<img src="runs/images/cluster_routed.png" align="right" width="200" alt="routed cluster">

`spgemm_cluster` multiplies sparse BF16 matrices held as 16x16 bitmap tiles
and returns FP32 output tiles, as one of 32 clusters of a graph accelerator,
in ASAP7 at 800 MHz. A dispatcher on a central spine takes LOAD and COMPUTE
packets from a 256-bit ingress stream, steers them to four identical engines
`spgemm_engine` placed as two mirrored pairs, and a collector returns output
packets on a 256-bit egress stream. Each engine holds eight SRAM macros and
four lanes that step through the AND of row and column masks one product a
cycle, accumulating in normalized extended precision and rounding once to
FP32. An AXI4-Lite block at 400 MHz, divided from the core clock, gives
status and counters. A late change, taken as an ECO on the closed engine,
flushes subnormal merge results to zero and sets a sticky overflow flag on
engine status bit 6. Release 1.1 adds spare cells at both levels and, as a
change in the metal and via layers alone, a sticky flag on engine status
bit 7 for results that the flush to zero cleared. Release 1.2, in
progress, rebuilds the engine to draw less power in release 1.1's cluster
slot: clock gates on the merge pipeline, spare cells placed in the flow, a
clock tree by plan and SLVT cells only where a path needs them.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `verification.rst`, and the review table in
`design_review.rst`).

## Releases

The releases are listed below. Each stays buildable from this checkout by
its own make targets.

| Release | Holds | Commit and run | State |
|---|---|---|---|
| 1.0 | Both levels with the late change (status bit 6) | 944311f, run S2 (`make signoff-1.0`) | Signed off |
| 1.1 | Release 1.0's layouts with spare cells at both levels, and the flush flag (status bit 7) made from them in metal only | 1e9139c, run S3; rebuilt by `make signoff-1.1` at 57bde6e (run S4) | Signed off |
| 1.2 | A new engine for release 1.1's slot with the merge's clock gates, spares placed in the flow and a clock tree by plan, and the cluster closed again on it | none yet | In progress, not released |

Release 1.1 is signed off. One `make signoff` from a clean checkout of
commit 1e9139c with an empty build folder (run S3) rebuilt release 1.0's
engine and cluster with the late change, put spare cells into both, made
the flush flag from the engine's spares in the metal and via layers alone,
and gave SIGNOFF PASS in the whole sign-off run of each of the four layouts
that release 1.1 ships. The project's checks passed on them, `make
handoff` wrote every view of release 1.1, and the sign-off command's
release run (`--release`) on that build passed at all four configurations.
The run took 311 minutes on this machine's 15 cores.

The layouts of release 1.1 are listed below with the figures of run S3.
Each keeps the outline, pins, pin order and placement of the one it starts
from, and the flush flag also every base layer, by the sign-off command's
frozen check. Every timing figure rests on the typical-only SRAM views and
is an estimate.

| Layout | Verdict | Setup SS | Hold FF | Change | Run |
|---|---|---|---|---|---|
| Engine with spares | SIGNOFF PASS | +7.8 ps | +2.9 ps | 704 cells added in 32 islands, 350 nets rerouted | S3 (as P1) |
| Cluster with spares | SIGNOFF PASS | +27.5 ps | +5.8 ps | 352 cells added in 16 islands, 104 nets rerouted | S3 (as P2) |
| Engine with the flush flag | SIGNOFF PASS | +6.9 ps | +3.3 ps | 48 spares used, no cell added, removed or moved, base layers unchanged, 236 nets rerouted (bound 250) | S3 |
| Cluster with the flush flag | SIGNOFF PASS | +27.5 ps | +5.8 ps | none in the top: on the flag engine's views every status[7] path meets timing (hold at least +71.8 ps at FF) and slew, and the top keeps the spare cluster's cells and wires, 0 nets rerouted | S3 (as F3) |

The project's checks on the same build gave the figures below (run S3).

| Target | Limit | With spares | With the flush flag |
|---|---|---|---|
| Flat setup at SS, both modes | slack at least 0 | +21.7 ps | +21.2 ps |
| Flat hold at SS, TT and FF, both modes | slack at least 0 | +21.6 / +10.9 / +5.0 ps | +21.6 / +10.9 / +4.9 ps |
| Scan shift | every chain | pass, 64 idle spare flops in the engine and 32 in the top | pass, the five new flops on the engine's chains |
| Static IR drop, engine plus cluster | 3% | 2.15% | 2.15% |
| SLVT share, engine and cluster | at most 35% | 9.15%, 4.07% | 9.15%, 4.07% |
| Mean clock arrival at the engine's registers, SS | at most 300 ps | 281.2 ps | 281.3 ps |
| Dense tile pair | at most 1,024 cycles | 1,024 | 1,024 |
| Bench, coverage, mutants, gate-level runs | as release 1.0 | pass in both sign-off runs | pass in both sign-off runs, the cluster bench reading the flag through AXI4-Lite |
| `make signoff` from a clean checkout | under six hours | 311 minutes for the whole release | |

The engine with the flush flag was routed with every untouched net held;
a first layout, routed without the hold, moved 148 neighbours of the
changed nets and failed the change's goals (run F1).

`make signoff-1.1` (`flow/signoff_1.1.sh`) now builds release 1.1 within a
memory plan and runs every project check on every layout that release 1.1
ships, the spare layouts' flat timing and measures included. Run S4 ran it
once from a clean checkout of commit 57bde6e with an empty build folder and
no swap. Every step passed in 376 minutes (03:37 to 09:53), the six sign-off
runs gave SIGNOFF PASS with every figure equal to run S3's, and the
project's checks passed on all four layouts. The run's own processes
peaked at about 33 GB, an estimate from the machine's 43.1 GB at 06:03
less about 10 GB of other jobs on the machine, and at 29.0 GB where
they were measured alone (from 06:24 on). The 65 minutes over run S3 are
the flag route's 43-minute wait for the closing route and those other
jobs. Run S4 is the baseline of release 1.2, whose figures below come from
it.

## Release 1.2 (in progress)

<img src="runs/images/engine_1.2_islands.png" align="right" width="160" alt="release 1.2 engine, spare islands">

The engine is placed 128 times on the chip, so each milliwatt of its logic
is 128 mW of chip power. Release 1.1's engine with the flush flag draws the
power below at TT on the sign-off command's workload (run S4,
`scripts/power_breakdown.py`, specification section 8.5). Logic power is
the engine's power less its SRAM macros. Release 1.2's column is its
routed engine of run G3, built in `build/rel12/engine` by the flow of
commit b26a633 and signed off with `signoff/spgemm_engine_rel12.toml`;
run G2's is the first build, before the flow's hold changes and with
unbalanced scan chains. Every figure rests on the typical-only SRAM views
and is an estimate.

| Figure | Release 1.1, run S4 | Release 1.2 goal | Run G2 | Run G3 |
|---|---|---|---|---|
| Clock network | 5.111 mW (718 BUFx12 SLVT, 20 gates) | | 2.739 mW | 2.738 mW (1,403 LVT cells, 360 gates) |
| Sequential | 7.051 mW (9,345 flops) | | 3.800 mW | 3.798 mW (9,334 flops) |
| Combinational | 5.289 mW | | 5.143 mW | 5.161 mW |
| Engine logic power | 17.451 mW | at most 14.833 mW (85%) | 11.681 mW | 11.696 mW (67%), met |
| Leakage, SRAMs included | 1.148 mW | not above 1.148 mW | 1.113 mW | 1.111 mW, met |
| SRAM macros | 42.091 mW | unchanged | 42.092 mW | 42.092 mW |
| Setup at SS | +6.894 ps | at least +6.894 ps | +7.624 ps | +8.649 ps, met |
| Hold at FF | +3.280 ps | at least +3.280 ps | +5.137 ps | +4.603 ps, met |
| Scan chains | balanced | within one flop | two apart | 2,318/2,318/2,317/2,317, scan shift pass |
| Verdict | SIGNOFF PASS | | SIGNOFF PASS | SIGNOFF PASS, row recorded |

The frozen check passed: outline, pins, pin order and SRAM places are
release 1.1's (`flow/start/spgemm_engine.def`). The spare check and the
measures pass on run G3's engine (mean clock arrival at the flops 274.9 ps
at SS, bound 300 ps; SLVT share 5.49%). The engine is not yet released:
the cluster has not yet been signed off on it, and `make signoff-1.2` has
not run (`runs/records/G3_engine_rebuilt.rst`).

What release 1.2's engine flow does, in `build/rel12/` by `make
rel12-src`, `rel12-bench` and `rel12-engine-gds`:

- `eco/gate_rtl.patch`, applied after the flush flag's patches, gives each
  merge queue entry, each merge stage's data registers and each lane's
  drain word their own clock gate. They hold the 2,332 queue flops and 256
  drain flops that change in under 1% of cycles (2.4 mW in release 1.1;
  run G3 leaves 599 flops held still but clocked, 0.591 mW). The locked
  bench, coverage and mutants pass on it at both levels (engine 30 of 30
  and 20 of 20, cluster 27 of 30 and 20 of 20, dense tile pair 1,024
  cycles), and CI runs them.
- The engine's floorplan and the cluster's read release 1.1's die, rows,
  pins and hardened instances from `flow/start/`, which `make start-check`
  compares with a fresh release 1.1 build.
- The spare islands go in at the end of placement, and the tree is built
  by plan: each clock gate is split into copies of at most 27 registers,
  and LVT buffers are used throughout (run G1).
- Hold is repaired before the route with margins of 10 ps between
  registers and 6 ps on inputs, so that the routed engine needs no hold
  buffers (`flow/engine/hold_eco.tcl` runs only under 3.5 ps; run G2's
  279 buffers took a second route of 110 minutes). The finish stage then
  swaps hold cells to RVT, a capturing register too where every cell back
  to the port is RVT, and SLVT cells with slack to LVT in rounds (1,599 of
  4,943 in run G3, `flow/engine/finish.tcl`).
- `flow/engine/scan_stitch.tcl` balances the chains to within one flop.

Open for release 1.2 (`signoff/pending`): the cluster closed again and
signed off on run G3's engine, `make signoff-1.2` and its release runs. A
build on run G3's views (run G4, `runs/records/G4_cluster_on_g3.rst`)
routed clean, but its closing route ends on one M3 spacing marker between
a scan enable net and a VSS via stack at the die's bottom edge. Moving the
cells beside it and routing their nets again in the same session left the
marker in place in every round (run G5, `runs/records/G5_marker_repair.rst`),
because the router kept its view of the cells from before the move; a new
session on the same database saw the moved cells against the kept wires.
The repair now routes again in a new session on a database written after
the move, which has not yet run in the whole closing stage; by hand, on
the last database of run G5, it ended with no marker. The closing stage's
swaps and judges on that trial database gave setup +8.6 ps at SS and hold
+4.0 ps at FF, short of the +27.465 ps and +5.8 ps goals: four hold
buffers on the shared net of `in_data[3]`, already SLVT and two of them put
in by the shift-mode hold repair, lie on the setup path of every
dispatcher slot register behind it. A
first cluster on run G2's first views missed setup by 82.2 ps at SS after
its closing stage, because the top's spare flops, put on the clock before
the tree, were clocked 90 to 187 ps after the mean; they now join the
nearest leaf once the tree is built. A second build met every closing
judge with setup +12.6 ps at SS, about 17 ps under release 1.1's +27.5 ps
goal, on two hold buffers that the repair before the route put on the
shared net of `in_data[2]`, whose hold at FF ended 22.7 ps. The closing
stage now swaps cells on paths under 32 ps of setup to faster flavours
where hold keeps its margin (release 1.2 only); on that build it gave
setup +29.5 ps and hold +6.6 ps at FF (`runs/records/G3_engine_rebuilt.rst`,
section 5). The input hold chains stay: with the -5 ps input window, the
derates and the hold uncertainty an input register at the mean needs
about 27 ps of data delay at FF, and clocking it early enough would break
the 30 ps port window (run G1).

## Targets and measured results of release 1.0

The design of release 1.0 is signed off. One `make signoff` from a clean checkout of
commit 944311f with an empty build folder (run S2) rebuilt the engine and
the cluster to GDS, applied the late change to both closed databases, and
gave SIGNOFF PASS in the whole sign-off run of each of the four
configurations: the engine, the cluster, and both with the late change.
Every project check of that run passed on the closed and on the changed
databases (reset, latency, scan shift through every chain, flat timing at
SS, TT and FF in both modes, and the measures), and `make handoff` wrote
every view. The sign-off command's release run (`--release`) on that build
passed at all four configurations. Release 1.0
is the design of commit 944311f as run S2 built it; that run's
`make signoff` is now `make signoff-1.0`.

Each figure below names its run. The S2 figures equal those of the runs
built stage by stage (E9, C9, X6), except the engine with the late change,
whose route now reaches `scan_en` at the new registers (run record S2).
Slack is the sign-off command's, with 5% OCV, 40 ps setup and 10 ps hold
uncertainty and extracted parasitics. Every figure resting on the
typical-only SRAM views (slack, power, IR drop) is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack at least 0 | engine +7.7 ps, with the late change +7.2 ps; cluster +29.6 ps, the same with the late change; flat +21.0 ps, with the late change +21.3 ps | S2 |
| Hold at SS and FF, both modes | slack at least 0 | engine +18.0 / +3.1 ps, with the late change +17.9 / +2.8 ps; cluster +26.1 / +5.8 ps, the same with the late change; flat +21.5 ps at SS and +5.0 ps at FF, the same with the late change | S2 |
| Dense tile pair | at most 1,024 cycles | 1,024 on every engine, frozen RTL and with the late change | S2 |
| Ingress latency | at most 6 cycles | 4 edges, every engine and bank | S2 |
| Static IR drop | 3% in all: engine 0.75%, top 2.25% | engine 0.56%; cluster 1.59%; sum 2.15%, the same with the late change | S2 |
| Engine utilization | 56% at floorplan | 55.8% at floorplan, 68.9% routed | E3, S2 |
| Engine outline | about 1.4:1, tall, frozen | 114.804 x 160.920 um (1.40), 18,474.3 um2, unchanged by the late change | S2 |
| Cluster outline | about 1.4:1, tall, frozen | 253.584 x 352.080 um (1.39), 89,281.9 um2, unchanged by the late change | S2 |
| Channels between engines | at most 10 um | 5.928 um | C4 |
| Placed cells | about 128,000 and 32 SRAM macros | 264,958: 4 x 60,587 in the engines and 22,610 in the top, and 32 macros; with the late change 60,598 an engine and 22,612 in the top | S2 |
| SLVT share | at most 35% | engine 9.2%, 9.3% with the late change; cluster 4.1% | check-measures in S2 |
| Mean clock arrival at the registers, SS | engine at most 300 ps, cluster at most 600 ps | engine 280.1 ps, 280.5 ps with the late change; cluster 526.9 ps | check-measures in S2 |
| Clock slew at TT | at most 60 ps | engine 43.9 ps, cluster 32.4 ps, the same with the late change | S2 |
| Cluster port skew | 5% of the period | 37.1 ps at SS, 35.8 ps at TT, 37.2 ps at FF | S2 |
| DRC, LVS | no error beyond a stock block's | clean at both levels, with and without the late change (the command ran the deck on 41 of the engine's 204 windows and 188 of the cluster's 936); LVS passes at both | S2 |
| Engine power | for the top's IR | 59.5 mW, about 42 mW of it SRAMs | S2 |
| Coverage, lines and branches | at least 90% | cluster 99.3% and 99.3%, engine 99.0% and 99.0%; with the late change, cluster 99.1% and 99.1%, engine 98.7% and 98.6% | S2 |
| Mutants caught | 85% of all, 70% of control | cluster 28 of 30 and 20 of 20, engine 30 of 30 and 20 of 20; with the late change, cluster 27 of 30 and 20 of 20, engine 30 of 30 and 20 of 20 | S2 |
| Gate-level runs | every test, four starts | 24 of 24 on the routed cluster and engine netlists, and on both with the late change | S2 |
| Scan shift, four-state reset | every chain, no unknown control output | both pass on the routed databases and the RTL, with and without the late change | S2 |

The statement of work estimated 28,000 cells an engine. Trial synthesis at
four lanes gave 56,243 engine cells, and three lanes miss the 1,024-cycle
goal, so the planned size was corrected to about 56,000 cells an engine
(specification, section 10). Scan replacement, the clock tree and hold
repair at the SRAM inputs bring the routed engine to 60,587 cells.

## Closed and open

Closed: the RTL, frozen with both outlines and the engine's pins
(specification, sections 7.6 and 13), the reference model, the
self-checking testbench (twelve runs at 99% coverage, and 24 gate-level
runs), the engine and the cluster signed off, the cluster after a
post-route closing stage that moves the late port registers' clock chains
and repairs hold at FF, flat timing across both levels at SS, TT and FF in
both modes, the engine's port budgets derived in both orientations
(specification, section 9.5), and the late change specified, patched in
`eco/`, passing the bench, coverage and mutants on the patched RTL, and
applied as scripted ECOs to the closed engine and the closed cluster, each
passing sign-off with outline, pins and placement unchanged. At the
cluster the change adds two buffers on the status[6] net from
`u_engine3`, whose slew would otherwise reach 343.6 ps against 320 ps, and
reroutes seven nets. Flat timing of the four ECO engines with the ECO top
passes at SS, TT and FF in both modes (hold +5.0 ps at FF), and `make
handoff` writes every view from the ECO databases, reads each SDC back
cleanly, and writes the flat database of the cluster, whose layout matches
the cluster's GDS on every drawn layer. All of it was rebuilt and judged in
one `make signoff` from a clean checkout (run S2, 4 hours 45 minutes on
this machine's 15 cores), followed by the release runs.

Release 1.1, closed: spare cells in the engine and in the top; the flush
flag specified (Interface Specification, section 12; specification,
section 15), patched in `eco/` on top of the late change, with its model
switch, cases, bench, coverage and mutants passing at both levels; its
metal-only mapping onto the engine's spares (48 spares, five new flops
joined to the chains in metal) and its route with every untouched net
held; the cluster with the flag engines, whose top keeps the spare
cluster's cells and wires; the cluster's pins frozen from release 1.1 on
(specification, section 7.6); the hand-off's shift-mode timing view of the
cluster and the check that reads both modes' views back; and the closing
route of the cluster on seven threads, which gives release 1.0's layout
byte for byte (run T1). All of it was rebuilt and judged in one `make
signoff` from a clean checkout (run S3), followed by the release runs.
Each layout was first built and signed off stage by stage (runs P1, P2,
F2, F3, with the checks of run K3). Run F2 reached its layout through two
earlier forms of the flush flag's route loop; the committed loop gives the
layout of runs F4 and S3, which is the one release 1.1 ships.

Open: release 1.2, as its section above and `signoff/pending` list. The
checks that were not run in full are listed in the integration notes
(section 12): the kit's DRC deck ran on the windows the sign-off command
draws, and no chip-level DRC or LVS was run.

Known weaknesses: the 5-bit nonzero count stored beside each row mask is
written and never read, so its 69 cells of popcount logic serve no function
and its mutant survives at the ports (runs B3 and S2). It stays unread in the
frozen design, because the count costs only that logic and five SRAM bits
that the 64x21 macro has anyway (specification, section 4.1). A survivor on
the aligned adder's zero compare is judged redundant by reading only. The
engine checks arm at the third low reset edge in a row, which relies on the
reset being asserted from the first cycle, as the testbench does. The
closing stage of the cluster routes every signal net again, because an
incremental route met hundreds of thousands of router markers, so it costs
about an hour on four threads, and about 52 minutes on eight threads of a
loaded machine (run T1). The cluster ECO's route sees the clock nets' double-spacing
rule at default spacing, because the router reads the closed clock wires
back without their tapers and finds false markers at the pins, so the new
wires keep only default spacing to clock wires (run X6). The conversion of
a subnormal stored value is left without a use by the late change, and its
mutant survives on the patched RTL (SpGEMM Cluster Verification Plan, section 7.3).

Two limits on margin and power are left for a later change of the base
layers. The engine's worst setup path, from `wr_data[207]` to
`u_ingress.write_values[207]` (+7.7 ps at SS, runs E9 and S2), passes the
port buffer and four hold buffers of about 30 ps each, because its capture
register is clocked about 35 ps ahead of the mean arrival (245.5 ps against
280.1 ps at SS) to which the port's -5 ps minimum refers. The engine's
clock tree uses the largest SLVT buffer (`BUFx12_ASAP7_75t_SL`) at every
level, which costs clock power that smaller buffers at the leaves would
save.

The routes of release 1.1 take 18.5 to 21.2 GB each. In run S3 the flush
flag's route ran beside the cluster's closing route, and memory in use
reached 41 of 47 GB. `make signoff-1.1` now starts the flag's route once
the closing route has ended, at a cost of about half an hour, and its
largest pair of routes is the engine's late change beside the cluster's
route (38.2 GB of peaks). Run S4's own processes peaked at about 33 GB, without swap.
On the release 1.2 RTL, three cluster mutants survive in the new draw, as
on release 1.1's, and the bench is locked, so no test was added for them.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, GNU patch, KLayout and Python 3 with `numpy` and `pytest`
(installed from `model/requirements.txt` when missing).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, unit benches, the reset and latency checks, signoff lock, design, bench, coverage and mutants at both levels, both late changes' merge benches and the cluster bench on each patched RTL, release 1.2's bench, coverage and mutants at both levels, the engine flow through global placement with its checks and early sign-off, and the cluster placed on the engine's views with its checks and early sign-off |
| `make model` | Reference-model tests |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make unit` | Unit benches of the macro models, numerics, engine and cluster |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make eco-src`, `eco-unit`, `eco-bench` | The late change applied to a copy of the sources, its merge bench, and its function checks at both levels |
| `make engine-place` | Engine from RTL to the placed database in `build/engine/` |
| `make cluster-place` | Cluster placed on views of the placed engine in `build/cluster/` |
| `make signoff-1.1` | Release 1.1 from RTL to GDS: release 1.0's engine and cluster with the late change, the spare cells and the flush flag at both levels, the whole `signoff` run of each layout that release 1.1 ships, the project's own checks on each of them (reset, latency, scan shift, flat timing, measures, spare islands, the start files of release 1.2), and the hand-off, within a memory plan; it takes hours |
| `make signoff` | Release 1.1, until release 1.2 is signed off |
| `make signoff-1.2` | Release 1.2 end to end (`flow/signoff.sh`): the engine, then the cluster on its views, each with its spare check and sign-off run, the project's checks and `make handoff-1.2`; written and dry-run, not yet run |
| `make signoff-1.0` | Release 1.0 as run S2 built and judged it: both levels, the late change, the four sign-off runs, the checks and release 1.0's hand-off |
| `make flag-src`, `flag-unit`, `flag-bench` | The flush flag's patches applied on top of the late change's, its model tests and merge bench, and its function checks at both levels |
| `make spare-engine`, `spare-cluster`, `spare-check` | Spare cells in the released layouts of each level, and the check of their islands, ties and distance to every register |
| `make flag-engine`, `flag-cluster` | The flush flag mapped onto the engine's spares in metal only and routed with every untouched net held (a loop of route, check with every net regular and keep-outs, up to 16 attempts), and the cluster judged on the flag engine's views |
| `make spare-engine-signoff`, `spare-cluster-signoff`, `flag-engine-signoff`, `flag-cluster-signoff` | The whole sign-off run of each release 1.1 configuration |
| `make handoff` | The hand-off views of release 1.1 in `build/handoff/` from the flush flag's databases and their sign-off runs: GDS, LEF, Liberty per corner (the cluster's in functional and in shift mode), netlists, SPEF and resolved SDC per mode of both levels, the flat netlist with its SPEF set, and the flat database of the cluster with the engines' contents in place, each SDC and cluster view read back and the flat database's layout compared with the cluster's GDS |
| `make handoff-1.0`, `handoff-1.1`, `handoff-1.2` | The same for one release: release 1.0 in `build/handoff_1.0/` from the ECO databases, release 1.1 as `make handoff`, release 1.2 in `build/handoff_1.2/` |
| `make check-reset`, `check-latency`, `check-scan`, `check-flat`, `check-measures` | The project's own checks one by one |
| `make start-defs`, `start-check` | Each level's die, rows, pins and hardened instances written from release 1.1's databases, and their comparison with the committed `flow/start/*.def` |
| `make pictures-1.1` | The layout of each level of release 1.1 with its spare islands boxed, and the flush flag's nets on the engine |
| `make rel12-src`, `rel12-bench`, `rel12-engine-STAGE`, `rel12-engine-gds`, `rel12-cluster-STAGE` | Release 1.2's patched sources, their function checks at both levels, its engine flow to a stage (`place`, `cts`, `global-route`, `route`) or to GDS in `build/rel12/engine/`, and its cluster flow to a stage (`floorplan` to `final`) in `build/rel12/cluster/` |
| `python3 scripts/power_breakdown.py RUN` | Logic power of a sign-off run by class, clock tree level, clock gate, unit, hold buffer and Vt |

`build/` holds every output. It may be a link to a folder elsewhere.
