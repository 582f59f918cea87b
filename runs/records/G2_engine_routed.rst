.. ============================================================================
.. G2_engine_routed.rst : release 1.2 engine, route, sign-off and hold ECO
.. ============================================================================

=====================================================================
G2. Release 1.2 Engine: Route, First Sign-off, Hold ECO, Vt Recovery
=====================================================================

Release 1.2's engine of run G1 (gated RTL, spares in the flow, tree plan
T12) was routed from its global route database (``make
rel12-engine-gds``, commit 13eaeef), signed off with
``signoff/spgemm_engine_rel12.toml``, and given hold buffers on the routed
database. Every timing and power figure rests on the typical-only SRAM
views and is an estimate.

1. Route and First Sign-off
===========================

The detailed route ended with no marker in 80 minutes on eight threads
(about twice release 1.1's 31 minutes, with other jobs on four more
cores). The finish stage made 65 setup swaps and no hold swap, and read
setup +10.1 ps at SS and hold -1.9 ps at FF. The mean clock arrival of the
routed tree is 254.2 ps at SS (bound 300 ps) and 150.8 ps at FF; the 534
port registers sit within 14.8 ps of the mean at SS and 9.5 ps at FF.

The sign-off run passed every check but two: ``goals`` (hold) and
``record`` (no row yet, as for any new configuration).

=====================  ===========  ===========  ==========
Figure                 Release 1.1  Release 1.2  Goal
                       (run S4)     (this run)
=====================  ===========  ===========  ==========
Logic power            17.451 mW    11.719 mW    at most 14.833 mW
Clock network          5.111 mW     2.738 mW
Sequential             7.051 mW     3.800 mW
Combinational          5.289 mW     5.181 mW
Leakage, SRAMs in      1.148 mW     1.125 mW     at most 1.148 mW
Power, SRAMs in        59.542 mW    53.811 mW
Setup, SS              +6.894 ps    +7.225 ps    at least +6.894 ps
Hold, FF               +3.280 ps    +0.096 ps    at least +3.280 ps
=====================  ===========  ===========  ==========

The breakdown of this run (``scripts/power_breakdown.py``) gives 1,403
clock tree cells at 2.61 mW, all LVT, 360 clock gates holding 6,992 flops
off 98.4% of their cycles, 599 flops held still but clocked every cycle
(0.59 mW, against 2,588 and 2.4 mW in release 1.1), and 5,872 hold
buffers, 866 of them on inputs (921 in release 1.1).

2. Hold
=======

Every path under +2 ps of hold at FF ends at an input register of
``u_ingress`` behind three hold buffers. Those registers hang on the
ungated register tree, which the tool holds back with three delay buffers
at its root to meet the gated branches. Against the register that the
port reference picks (``at_mean_arrival``) they are clocked 31 ps late at
FF with the early derate, and 35 ps early at SS with the late one, so the
same path has 40 ps of setup at SS and no hold at FF. Swapping their 18
leaf buffers to SLVT (a trial on this database) gave the worst input 2.7
ps of hold but left other inputs 4.6 ps of setup, so the tree stays.

The finish stage's hold swaps had not run: they keep a swap only while
setup meets, and setup at SS was -2.7 ps before the setup swaps that come
after them, so every swap was refused. A swap is now kept if setup gets no
worse where it missed before. Release 1.0's and 1.1's engines meet setup
at that point, and their swaps are unchanged.

``flow/engine/hold_eco.tcl`` puts RVT buffers ahead of each endpoint
under 6 ps of hold at SS or FF on the routed database, where the
endpoint's setup at SS leaves 30 ps a buffer above a floor of 10 ps. Of
333 such endpoints it buffered 279 (80 data and 199 scan inputs, one
buffer each); 54 input registers of ``u_ingress`` with 31 to 39 ps of
setup were left to the hold swaps. The first version of the stage read
each slack through a unit conversion that the figure already had, and
planned billions of buffers: its memory passed 24 GB before it was
stopped. The stage now stops on a count outside one to four.

3. Vt Recovery
==============

On release 1.0's routed engine, with the recovery of run G1, the timer's
incremental worst slack read -1427.5 ps at SS right after the candidates'
pin slacks were read, where a full update read +10.0 ps; the bands were
then judged against that floor. Each reading of the recovery now follows
a full update (``sta::find_timing_cmd 1``). Judged rightly, bisection of
one band of all 4,863 candidates had swapped 3,500 cells after 90 minutes
and 673 trials, and was stopped. The recovery now works in rounds of
falling slack thresholds (320, 160, 80, 40, 25 and 15 ps), reading the
slacks again each round and halving a failing band once per trial: on the
same engine it swapped 1,025 of the 4,863 cells in 26 trials, with setup
+10.0 ps at SS and hold +18.0 ps at SS and +4.9 ps at FF after it.

4. Hold Stage on the Routed Engine and Second Sign-off
======================================================

The stage legalized its 279 buffers within 8.1 um of their loads with
every other cell locked, took the wires off 278 nets and routed the block
again with the other wires kept. The router's passes each swept the whole
die (9 to 18 minutes a pass on eight threads) and left 1,402 and then
1,172 markers; in its third pass the first attempt stopped with DRT-1231
on two nets beside new buffers. The second attempt, with those nets'
wires taken off too, ended with no marker after five passes (13:31 to
14:33). The stage took 110 minutes in all, more than the engine's own
detailed route.

The finish stage then read setup -3.3 ps at SS and hold +0.4 ps at FF,
made 36 hold swaps (now allowed while setup missed), 76 setup swaps and
the Vt recovery: 1,376 of 4,943 SLVT cells swapped to LVT in 26 trials
(415, 401, 49, 27, 249 and 235 at 320, 160, 80, 40, 25 and 15 ps), and
ended at setup +10.2 ps at SS and hold +2.4 ps at FF.

The sign-off run of that layout passed every check and goal; only
``record`` failed, for want of a row, and a run with ``--record`` wrote
it.

=====================  ===========  ===========  ===========  ==================
Figure                 Release 1.1  First        With hold    Goal or limit
                       (run S4)     sign-off     stage
=====================  ===========  ===========  ===========  ==================
Logic power            17.451 mW    11.719 mW    11.681 mW    at most 14.833 mW
Clock network          5.111 mW     2.738 mW     2.739 mW
Sequential             7.051 mW     3.800 mW     3.800 mW
Combinational          5.289 mW     5.181 mW     5.143 mW
Leakage, SRAMs in      1.148 mW     1.125 mW     1.113 mW     at most 1.148 mW
Power, SRAMs in        59.542 mW    53.811 mW    53.773 mW
Setup, SS              +6.894 ps    +7.225 ps    +7.624 ps    at least +6.894 ps
Hold, FF               +3.280 ps    +0.096 ps    +5.137 ps    at least +3.280 ps
Mean clock arrival SS  263.1 ps     254.2 ps     254.6 ps     at most 300 ps
Port skew              13.3 ps      14.8 ps      15.0 ps      at most 30 ps
Placed cells           61,302       58,625       58,904
Cell area              8,379.6 um2  8,305.4 um2  8,325.7 um2
=====================  ===========  ===========  ===========  ==================

The frozen check passed in both runs: outline, pins, pin order and the
SRAM places are those of ``flow/start/spgemm_engine.def``. The spare
check passed after its leaf rule was widened (section 6).

5. Cluster on the Engine's Views
================================

``make rel12-cluster-final`` built a first cluster on this run's engine
views (written from the sign-off run's parasitics), with release 1.1's
floorplan from ``flow/start/spgemm_cluster.def`` and the top's spares put
in at the end of placement. It routed with no violation, and its closing
stage judged setup -82.2 ps at SS (OpenRCX), on the top's input
``in_last`` to ``u_dispatcher.in_ready_q`` behind six hold buffers, where
release 1.1's closing stage judged +29.6 ps. The top's clock tree reads a
skew of 175.8 ps at SS against 80.4 ps in release 1.1, and its 32 spare
flops, put on the clock before the tree, are clocked 572 to 669 ps
against a mean of 481.9 ps. The cause of the setup miss is not yet found.

The top's flow then left the spare flops' clocks free through placement
and joined each to the nearest leaf once the tree was built (as release
1.1's spare step does after routing, gated leaves included). A second
build on the same engine views, from placement, closed: its six judges
(OpenRCX, both modes at SS, TT and FF) met, with setup +12.6 ps at SS and
hold +31.8, +16.9 and +6.6 ps at SS, TT and FF, a clock skew of 128.4 ps
and port registers within 34.3 ps of the mean. Release 1.1's closing stage
judged setup +29.6 ps, and its sign-off +27.5 ps, which is release 1.2's
cluster goal: this build gives about 17 ps of that away. It has not been
streamed or signed off. Its TT judges first stopped because the flow had
never written the engine's TT view; the closing stage now depends on it,
and the TT view was written from the same engine database and parasitics
as the others before the judges ran again.

Two faults of the cluster flow outside its default folder came out on the
way and are mended: the engine views were written to ``build/cluster``
whatever the build folder (``ABSTRACT_DIR`` is now passed), and synthesis
read the engine stub from there too (``ENGINE_STUB``). The release 1.2
cluster configuration now names the views and netlist that its flow
writes.

6. Project Checks on the Engine
===============================

- Spare check (``make spare-check-engine``): 32 islands, every register
  within 22.2 um of a spare (bound 30 um). Its clock rule first failed on
  8 spare flops: the tree builder gave them leaves of their own, which
  reach no other register, and the rule asked for one. A leaf is now a net
  that a buffer of the tree drives, traced back to ``clk``; the check
  still fails on the placed database, where the spare flops sit on the
  clock port's net (64 flops), and passes on release 1.1's spare layouts
  at both levels.
- Measures (``make check-measures-engine``): pass. Cell utilization
  59.30% (at most 65), SLVT share 6.06% (at most 35; 9.15% in release
  1.1), mean clock arrival at the flops 276.5 ps (at most 300; 281.2 ps in
  release 1.1), spread at the 534 port registers 24.4 ps (at most 60).
- Power breakdown: 6,151 hold buffers (0.083 mW), 17,532 SLVT cells of
  which 3,523 logic (4,899 before the Vt recovery), SLVT leakage 0.035
  mW against 0.048 mW before it (``runs/excerpts/power_breakdown_g2.rpt``).
- Scan shift (``make check-scan-engine``): fails. The stitcher cut the
  9,270 flops into chains of 2,318, 2,318, 2,318 and 2,316, two apart,
  where the specification (section 12) allows one. It sliced at the
  rounded-up length, which divided release 1.0's 9,272 flops evenly.
  ``flow/engine/scan_stitch.tcl`` now gives the first chains one flop
  more where the count does not divide (2,318, 2,318, 2,317 and 2,317 for
  9,270, and the same chains as before for 9,272); this layout was built
  before that change, and the next build of release 1.2's engine starts
  from it at global placement.
