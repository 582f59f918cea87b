.. ============================================================================
.. G3_engine_rebuilt.rst : release 1.2 engine built again by the committed flow
.. ============================================================================

===================================================
G3. Release 1.2 Engine Built Again, Balanced Chains
===================================================

Run G2's engine met every goal of release 1.2 but broke the
specification's chain balance (section 12), and its hold stage after the
route took 110 minutes. This run built the engine again with ``make
rel12-engine-gds`` from global placement on (synthesis, floorplan and
grid being unchanged), with the balanced stitcher of commit 2192ef1 and the
hold changes below, and signed it off with
``signoff/spgemm_engine_rel12.toml``. Every timing and power figure rests
on the typical-only SRAM views and is an estimate.

1. Hold Before the Route Instead of After It
============================================

In run G2 the detailed route took up to 5 ps of hold at FF from paths
between registers that global route had left at the flow's 6 ps margin,
and input paths, repaired to no margin, came out at -1.9 ps; the hold
stage then buffered 279 endpoints and routed the block a second time.
For release 1.2 the margins before the route are 10 ps between registers
and 6 ps on inputs, the latter only where setup at SS keeps 12 ps
(``ENGINE_HOLD_MARGIN``, ``ENGINE_INPUT_HOLD_MARGIN``; releases 1.0 and
1.1 keep 6 and 0 ps). The clock-tree stage's repair put in 7,034, 920 and
12 hold buffers (4,492 and 921 in run G2), and global route 243 and 1
more (495 and 2).

The hold stage on the routed engine now runs only where an endpoint that
it can buffer is under 3.5 ps (``ENGINE_HOLD_ECO_TRIGGER``). After this
run's route, 45 endpoints were under 6 ps at SS or FF (333 in run G2): 2
that the stage could buffer, both above 3.5 ps, and 43 input registers of
``u_ingress`` whose setup at SS (26 to 38 ps) leaves no room for a
buffer. The stage therefore wrote the routed database on unchanged.

The finish stage's hold swaps walk back from an endpoint to the first
LVT or SLVT cell. On those inputs every buffer from the port is already
RVT, so a first finish left hold at +2.821 ps at FF in sign-off, under
the goal of +3.280 ps. A trial on that layout with the sign-off
parasitics gave the worst input register 1.9 ps more hold as an RVT cell
(4.5 ps less setup), and its clock leaf buffer as SLVT 2.7 ps more hold
but took the worst setup to +5.8 ps. Where the walk finds no such cell,
the capturing register itself is now tried as RVT (release 1.2 only,
``ENGINE_HOLD_FLOP_SWAP``); 15 more swaps were kept.

2. Run
======

=============================  =======  =======================================
Stage                          Minutes  Outcome
=============================  =======  =======================================
Global placement, stitching    5        chains of 2,318, 2,318, 2,317 and 2,317
Placement with spares          1        704 spare cells in 32 islands
Clock tree by plan             5        setup -7.0 ps at SS, hold +2.4 ps at FF
Global route                   7        setup -3.5 ps, hold -0.5 ps at FF, no
                                        overflow
Detailed route (8 threads)     71       no marker, peak 19.1 GB
Hold stage, plan only          1        no buffer needed under 3.5 ps
Finish, hold and Vt swaps      9        91 setup swaps, 1,599 of 4,943 SLVT
                                        cells to LVT in 22 trials; flow's
                                        extraction +10.0 ps setup, +3.3 ps
                                        hold at FF
Sign-off                       13       SIGNOFF PASS, row recorded
=============================  =======  =======================================

From global placement to the finished layout took about 95 minutes
(16:18 to 17:54) on eight threads, with four cores of other jobs beside
it; run G2's hold stage alone had taken 110 minutes. The second finish
and the sign-off took 9 and 13 minutes.

3. Sign-off
===========

=====================  ===========  ===========  ===========  ==================
Figure                 Release 1.1  Run G2       This run     Goal or limit
                       (run S4)
=====================  ===========  ===========  ===========  ==================
Logic power            17.451 mW    11.681 mW    11.696 mW    at most 14.833 mW
Clock network          5.111 mW     2.739 mW     2.738 mW
Sequential             7.051 mW     3.800 mW     3.798 mW
Combinational          5.289 mW     5.143 mW     5.161 mW
Leakage, SRAMs in      1.148 mW     1.113 mW     1.111 mW     at most 1.148 mW
Power, SRAMs in        59.542 mW    53.773 mW    53.788 mW
Setup, SS              +6.894 ps    +7.624 ps    +8.649 ps    at least +6.894 ps
Hold, FF               +3.280 ps    +5.137 ps    +4.603 ps    at least +3.280 ps
Mean clock arrival SS  263.1 ps     254.6 ps     253.0 ps     at most 300 ps
Port skew              13.3 ps      15.0 ps      13.9 ps      at most 30 ps
Placed cells           61,302       58,904       60,925
Cell area              8,379.6 um2  8,325.7 um2  8,474.7 um2
=====================  ===========  ===========  ===========  ==================

The first finish of this run read hold +2.821 ps at FF in sign-off
(goals failed, every other check passed; setup +8.630 ps, logic power
11.697 mW); the figures above are those of the finish with the register
swaps. The frozen check passed: outline, pins, pin order and SRAM places
are those of ``flow/start/spgemm_engine.def``. The extra hold margin cost
about 2,000 more cells than run G2 and 149 um2 of cell area, and 0.015 mW
of logic power.

4. Project Checks on the Engine
===============================

- Spare check (``make spare-check-engine``): pass, 8 of 8; every register
  within 22.2 um of a spare (bound 30 um).
- Scan shift (``make check-scan-engine``): pass. Chains of 2,318, 2,318,
  2,317 and 2,317 flops, each shifting 256 bits with no mismatch; 9,270
  scan flops, none off a chain, 64 idle spare flops.
- Measures (``make check-measures-engine``): pass. Cell utilization
  60.36% (at most 65), SLVT share 5.49% (at most 35), mean clock arrival
  at the flops 274.9 ps (at most 300), spread at the 534 port registers
  23.3 ps (at most 60).
- Power breakdown (``runs/excerpts/power_breakdown_g3.rpt``): 8,164 hold
  buffers at 0.106 mW (6,151 and 0.083 mW in run G2), 868 of them from
  input ports to ``u_ingress``; 360 clock gates hold 6,992 flops off 98.4%
  of their cycles; 599 flops held still and clocked every cycle, 0.591
  mW; 1,403 clock tree cells, all LVT.

5. Setup Swaps in the Cluster's Closing Stage
=============================================

Release 1.2's cluster of run G2 (on that run's first engine views) met
its closing judges with setup +12.6 ps at SS, about 17 ps under release
1.1's +27.5 ps. Of its 153 paths under 27.5 ps, all but one start at
``in_data[2]`` and pass two hold buffers that the repair before the route
put on that input's shared net (``hold9671``, ``hold9428``, about 57 ps
at SS), while the worst hold through them at FF was 22.7 ps after the
closing route; the last is ``out_ready`` behind two more. A step that
removed such buffers before the closing route was tried on the same
database: there, hold after removal would have been 4.4 and 3.7 ps,
under the 10 ps margin, so nothing was removed and the step was dropped.

The closing stage's swap step now also swaps, on paths under a setup
target at SS (32 ps for release 1.2, none for releases 1.0 and 1.1),
buffers, inverters and registers to the next faster flavour where the
path gains setup, the worst setup gets no worse and hold at SS and FF
keeps its margin (``flow/cluster/closing.tcl``). On run G2's cluster it
kept 12 such swaps (the two buffers behind ``in_data[2]`` to SLVT, the
buffers behind ``out_ready`` and three capturing registers among them),
and the six judges then read setup +29.5 ps at SS and hold +20.8, +13.8
and +6.6 ps at SS, TT and FF, every judge met. Without a target the step
listed the same 258 hold swaps as before. A first version listed a cell
swapped twice in two lines, which the sorted list put out of order, and
read a swapped cell's escaped name as a Tcl list, so that a register
swapped for hold was swapped back for setup; both were mended before the
figures above.
