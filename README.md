# SpGEMM cluster

<img src="runs/images/cluster_small.png" align="right" width="200" alt="placed cluster">

`spgemm_cluster` multiplies sparse BF16 matrices held as 16x16 bitmap tiles
and returns FP32 output tiles, as one of 32 clusters of a graph accelerator,
in ASAP7 at 800 MHz. A dispatcher on a central spine takes LOAD and COMPUTE
packets from a 256-bit ingress stream, steers them to four identical engines
`spgemm_engine` placed as two mirrored pairs, and a collector returns output
packets on a 256-bit egress stream. Each engine holds eight SRAM macros and
four lanes that step through the AND of row and column masks one product a
cycle, accumulating in normalized extended precision and rounding once to
FP32. An AXI4-Lite block at 400 MHz, divided from the core clock, gives
status and counters.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `verification.rst`, and the review table in
`design_review.rst`).

## Targets and measured results

Figures come from commit db117aa (RTL and flows unchanged since) and the runs
named, recorded in `runs/`. Slack is at SS with 5% OCV and 40 ps
uncertainty, before the clock tree (ideal clocks, placement parasitics).
Every figure that rests on the typical-only SRAM views or on the engine
abstract is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns | engine WNS +5.3 ps, cluster WNS +59.6 ps (placed, estimate) | E3, C2 |
| Dense tile pair | at most 1,024 cycles | 1,024 on every engine | B1 |
| Ingress latency | at most 6 cycles | SRAM write at edge 4 (cluster and engine unit benches) | B1 |
| Engine utilization at floorplan | 56% | 55.8% (56.5% after placement) | E3 |
| Engine outline | about 1.4:1, tall | 114.804 x 160.920 um (1.40) | E3 |
| Cluster outline | about 1.4:1, tall | 253.584 x 352.080 um (1.39) | C2 |
| Channels between engines | at most 10 um | 5.928 um | C2 |
| SLVT share | at most 35% | engine 8.8%, cluster 6.1% | E3, C2 |
| Engine cells | planned 28,000, limit 56,000 | 64,002 at first synthesis, 55,454 placed | E1, E3 |
| Cluster own cells | planned 16,000, limit 32,000 | 13,293 at synthesis, 14,317 placed | C2 |
| Mutants caught | 26 of 30, 14 of 20 | cluster 27 and 19, engine 29 and 18 | B1 |
| Hold at SS and FF, IR drop, DRC, LVS | see limits | not run yet | |

## Closed and open

Closed: the RTL of both levels, the reference model and its cases, the
self-checking testbench (twelve runs, all passing), `signoff run --only
lock,design,bench,mutants` at both levels, and both levels placed at 1.25 ns
on their designed floorplans with `signoff run --early` passing.

Open: the design is not signed off. Clock trees, routing, GDS, the full
`signoff run` at both levels, flat timing, power and IR, coverage as a CI
gate, RTL freeze and the late change are still to come. The engine is about
twice the plan's cell estimate (run E1), so the outlines are larger than the
plan's first estimate. The 5-bit nonzero count stored beside each row mask
is written and never read, and its mutants cannot be caught at the ports.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog and Python 3 with `numpy` and `pytest` (installed from
`model/requirements.txt` when missing).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, unit benches, signoff lock, design, bench and mutants at both levels, the engine flow through global placement with its checks and early sign-off, and the cluster placed on the engine's views with its checks and early sign-off |
| `make model` | Reference-model tests |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make unit` | Unit benches of the macro models, numerics, engine and cluster |
| `make bench` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make engine-place` | Engine from RTL to the placed database in `build/engine/` |
| `make cluster-place` | Cluster placed on views of the placed engine in `build/cluster/` |
| `make pictures` | Layout pictures in `runs/images/` |

`build/` holds every output. It may be a link to a folder elsewhere.
