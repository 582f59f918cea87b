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
engine status bit 6.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `verification.rst`, and the review table in
`design_review.rst`).

## Targets and measured results

The design is not signed off. The engine passes the sign-off command
(SIGNOFF PASS, run E9, recorded in `runs/signoff.csv`); the cluster does
not yet, and every open item stands in `signoff/pending`. The figures come
from the runs named, recorded in `runs/`: run E9 on commit b86c896, run C8
on commit 8830669 (the cluster rebuilt on the engine of run E9, judged by
every layout, timing and power check of the sign-off command), run X2 (the
late change on the closed engine, commit 04f1c37), and the bench and
coverage runs on the RTL frozen at f808f98 with the checks armed as in
commit 1663606. Slack is the sign-off command's, with 5% OCV, 40 ps setup
and 10 ps hold uncertainty and extracted parasitics. Every figure resting
on the typical-only SRAM views (slack, power, IR drop) is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack at least 0 | engine +7.7 ps; cluster +23.3 ps; flat +21.0 ps | E9, C8 |
| Hold at SS and FF, both modes | slack at least 0 | engine +18.0 / +3.1 ps; cluster -6.5 ps at FF on 19 endpoints inside the top, both modes (open); flat the same 19 endpoints at FF, SS and TT passing, no path between the top and an engine failing | E9, C8 |
| Dense tile pair | at most 1,024 cycles | 1,024 on every engine, frozen RTL and with the late change | B3, eco_function |
| Ingress latency | at most 6 cycles | 4 edges, every engine and bank | K1 |
| Static IR drop | 3% in all: engine 0.75%, top 2.25% | engine 0.56%; cluster 1.59%; sum 2.15% | E9, C8 |
| Engine utilization | 56% at floorplan | 55.8% at floorplan, 68.9% routed | E3, E9 |
| Engine outline | about 1.4:1, tall, frozen | 114.804 x 160.920 um (1.40), 18,474.3 um2 | E3, E9 |
| Cluster outline | about 1.4:1, tall, frozen | 253.584 x 352.080 um (1.39), 89,281.9 um2 | C2, C8 |
| Channels between engines | at most 10 um | 5.928 um | C4 |
| Placed cells | about 128,000 and 32 SRAM macros | 264,367: 4 x 60,587 in the engines and 22,019 in the top, and 32 macros | E9, C8 |
| SLVT share | at most 35% | engine 9.2%, cluster 4.2% | check-measures on E9 and C8 |
| Clock slew at TT | at most 60 ps | engine 43.9 ps, cluster 34.2 ps | E9, C8 |
| Cluster port skew | 5% of the period | 79.0 ps at SS at 13 of 756 port registers (open); TT and FF pass | C8 |
| DRC, LVS | no error beyond a stock block's | clean at both levels (all 188 windows of the cluster); LVS passes at both | E9, C8 |
| Engine power | for the top's IR | 59.5 mW, about 42 mW of it SRAMs | E9 |
| Coverage, lines and branches | at least 90% | cluster 99.3% and 99.3%, engine 98.9% and 98.9% | B2 |
| Mutants caught | 85% of all, 70% of control | cluster 28 of 30 and 20 of 20, engine 30 of 30 and 20 of 20 | B3 |
| Gate-level runs | every test, four starts | 24 of 24 on the synthesized cluster netlist and on the routed one of run C8 | gatesim_arm, gatesim_c8 |
| Scan shift, four-state reset | every chain, no unknown control output | both pass on the routed engine and the RTL | K1 |

The statement of work estimated 28,000 cells an engine. Trial synthesis at
four lanes gave 56,243 engine cells, and three lanes miss the 1,024-cycle
goal, so the planned size was corrected to about 56,000 cells an engine
(specification, section 10). Scan replacement, the clock tree and hold
repair at the SRAM inputs bring the routed engine to 60,587 cells.

## Closed and open

Closed: the RTL, frozen with both outlines and the engine's pins
(specification, sections 7.6 and 13), the reference model, the
self-checking testbench (twelve runs at 99% coverage, and 24 gate-level
runs), the engine signed off (run E9), the cluster routed on it with no
router or DRC marker and its IR drop, crossings, slew, clock slew and
shift-mode reset timing met (run C8), the engine's port budgets derived in
both orientations (specification, section 9.5) and confirmed by flat timing
(no path between the top and an engine fails), and the late change
specified, patched in `eco/`, and passing the bench, coverage and mutants
on the patched RTL.

Open, each with its figure and cause in `signoff/pending`: at the cluster,
hold at FF on 19 endpoints inside the top (-6.5 ps) and port skew at SS
(79.0 ps against 62.5 ps), with the levels and record rows that follow its
passing run; the late change on the closed engine, whose patch and
placement are made (92 register inputs changed, 740 cells added, 175
removed, chains and outline kept, routed with no marker) but whose
patch puts the flush and the overflow test in the merge's rounding cycle,
so setup misses by 99.7 ps at SS once extracted (run X2), and the patch
must move them a stage later; the late change on the cluster, the two ECO sign-off runs and
the hand-off views built from them (`make handoff` has run on trial
databases only); and one `make signoff` from a clean checkout, which has
not been run.

Known weaknesses: the 5-bit nonzero count stored beside each row mask is
written and never read, so its 69 cells of popcount logic serve no function
and its mutant survives at the ports (run B3). It stays unread in the
frozen design, because the count costs only that logic and five SRAM bits
that the 64x21 macro has anyway (specification, section 4.1). A survivor on
the aligned adder's zero compare is judged redundant by reading only. The
engine checks arm at the third low reset edge in a row, which relies on the
reset being asserted from the first cycle, as the testbench does.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, GNU patch, KLayout and Python 3 with `numpy` and `pytest`
(installed from `model/requirements.txt` when missing).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, unit benches, the reset and latency checks, signoff lock, design, bench, coverage and mutants at both levels, the late change's merge bench and the cluster bench on the patched RTL, the engine flow through global placement with its checks and early sign-off, and the cluster placed on the engine's views with its checks and early sign-off |
| `make model` | Reference-model tests |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make unit` | Unit benches of the macro models, numerics, engine and cluster |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make eco-src`, `eco-unit`, `eco-bench` | The late change applied to a copy of the sources, its merge bench, and its function checks at both levels |
| `make engine-place` | Engine from RTL to the placed database in `build/engine/` |
| `make cluster-place` | Cluster placed on views of the placed engine in `build/cluster/` |
| `make signoff` | Both levels from RTL to GDS, the whole `signoff` run at each, the late change on both closed databases with its own sign-off runs, the project's own checks on the closed and the changed databases (reset, latency, scan shift, flat timing, measures), and the hand-off; it takes hours |
| `make handoff` | The hand-off views in `build/handoff/` from the ECO databases and their sign-off runs: GDS, LEF, Liberty per corner, netlists, SPEF and resolved SDC per mode of both levels, and the flat netlist with its SPEF set, each SDC read back with the netlist and SPEF of every corner |
| `make check-reset`, `check-latency`, `check-scan`, `check-flat`, `check-measures` | The project's own checks one by one |

`build/` holds every output. It may be a link to a folder elsewhere.
