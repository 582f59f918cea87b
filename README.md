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
status and counters.

The specification is in `doc/` (`spec.rst`, `interface.rst`,
`integration.rst`, `verification.rst`, and the review table in
`design_review.rst`).

## Targets and measured results

Figures come from the runs named, recorded in `runs/`, on the flow files of
commits e08143e (engine) and 7ff611c (cluster). The design is not signed
off: both whole `signoff` runs end in SIGNOFF FAIL, and every open item
stands in `signoff/pending`. Slack is the sign-off command's, at SS with 5%
OCV, 40 ps setup and 10 ps hold uncertainty and extracted parasitics. Every
figure resting on the typical-only SRAM views (slack, power, IR) is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.25 ns | slack at least 0 | engine +16.9 ps, cluster +20.0 ps, flat +19.7 ps | E6, C5, check-flat |
| Hold at SS and FF | slack at least 0 | engine +16.1 / +5.0 ps; cluster func -2.4 ps at FF (1 endpoint), shift removal -72.0 ps; flat at FF -24.1 ps (open) | E6, C5, check-flat |
| Dense tile pair | at most 1,024 cycles | 1,024 on every engine | B3 |
| Ingress latency | at most 6 cycles | 4 edges, every engine and bank | K1 |
| Static IR drop | 3% in all, engine 0.75%, top 2.25% | engine 1.34%, cluster 2.47% (open); 0.45% in the engine grid trial | E6, C5, E7 |
| Engine utilization | 56% at floorplan | 55.8% at floorplan, 60.1% routed | E3, check-measures |
| Engine outline | about 1.4:1, tall | 114.804 x 160.920 um (1.40), frozen | E3 |
| Cluster outline | about 1.4:1, tall | 253.584 x 352.080 um (1.39), frozen | C2 |
| Channels between engines | at most 10 um | 5.928 um | C4 |
| SLVT share | at most 35% | engine 9.7%, cluster 4.6% (both routed) | check-measures |
| Clock slew at TT | at most 60 ps | engine 43.4 ps, cluster 63.3 ps at one flop (open) | E6, C5 |
| DRC, LVS | no error beyond a stock block's | engine clean; cluster 19,926 V6 spacing markers at the grid (open); LVS passes at both | E6, C5 |
| Engine power | for the top's IR | 60.7 mW, 42.1 mW of it SRAMs (estimate) | E6 |
| Coverage, lines and branches | at least 90% | cluster 99.3% and 99.3%, engine 98.9% and 98.9% | B2 |
| Mutants caught | 85% of all, 70% of control | cluster 28 of 30 and 20 of 20, engine 30 of 30 and 20 of 20 | B3 |
| Scan shift, four-state reset | every chain, no unknown control output | both pass on the routed engine and the RTL | K1 |

## Closed and open

Closed: the RTL, frozen with both outlines and the engine's pins
(specification, section 7.6), the reference model, the self-checking
testbench (twelve runs, all passing, at 99% coverage), both levels routed
with no router marker and streamed to GDS, and whole `signoff` runs at both
levels. At the engine every check passes but the static IR drop.

Open, each with its figure and cause in `signoff/pending`: the engine's IR
drop (a denser macro grid cures it, run E7, but its layout missed slew on one
net, and a repair on the routed database was stopped); at the cluster the
grid's V6 via spacing, IR drop, shift-mode hold and removal at the reset
synchronizers, one clock-slew and one slew pin, the engines' constant
`status[7]` read as a crossing, the gate-level runs stopping on a merge
assertion before reset reaches an engine, and the record of runs; flat hold
at FF, where the engines are clocked 57 to 79 ps after the top's mean while
they sit near it at SS; and the clock skew and latest insertion of both
levels (engine 73.7 and 328.9 ps, cluster 101.0 and 494.8 ps) against the
project's working bounds. The late change
of the statement of work is not made yet. The 5-bit nonzero count stored
beside each row mask is written and never read, and its mutant cannot be
caught at the ports.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog and Python 3 with `numpy` and `pytest` (installed from
`model/requirements.txt` when missing).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, unit benches, the reset and latency checks, signoff lock, design, bench, coverage and mutants at both levels, the engine flow through global placement with its checks and early sign-off, and the cluster placed on the engine's views with its checks and early sign-off |
| `make model` | Reference-model tests |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make unit` | Unit benches of the macro models, numerics, engine and cluster |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make engine-place` | Engine from RTL to the placed database in `build/engine/` |
| `make cluster-place` | Cluster placed on views of the placed engine in `build/cluster/` |
| `make pictures` | Layout pictures in `runs/images/` |
| `make signoff` | Both levels from RTL to GDS, the whole `signoff` run at each, and the project's own checks (reset, latency, scan shift, flat timing, measures); it takes hours |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, after `make signoff` |
| `make check-reset`, `check-latency`, `check-scan`, `check-flat`, `check-measures` | The project's own checks one by one |

`build/` holds every output. It may be a link to a folder elsewhere.
