.. ============================================================================
.. C4_cluster_route.rst : cluster global and detailed route at 1.25 ns
.. ============================================================================

===============================
C4. Cluster Route at 1.25 ns
===============================

The database of run C3 was routed globally with signals on M2 to M7 and
clocks on M5 and M6, M8 and M9 carrying only the grid, at the layer
adjustment of 0.3 used by the placement probe. Global routing may not end
with overflow. It was timed with global-route parasitics, repaired at SS,
repaired for hold with SS and FF loaded and then at FF alone, and routed in
detail on four threads. Every figure is from the stage logs under
``build/cluster`` and from ``build/cluster/STATUS``.

1. Global Route
===============

The first global routes on the placement of run C2 (density 0.60) ended
with 387 to 394 of overflow after some 150 extra iterations, all of it
between x = 138 and 156 um and y = 326 and 352 um. That is the north band
east of the spine, under the eastern third of the ingress pins, where the
dispatcher's port logic and the hold cells of the ingress inputs had filled
the rows to 78 to 86% of their area (54% at x = 144 to 150 um). Seven nets
that found no horizontal track there were pushed over ``u_engine2``,
where M2 to M6 have no capacity. A trial that kept more tracks in the
bands by a region adjustment made it worse (1,044, with the capacity
figures of M3 to M6 corrupted), and was dropped.

The placement density was then lowered from 0.60 to 0.45, which spreads the
band's cells along the band. A trial on the same views ended with no
overflow after four extra iterations, and the run below needed one round
of them. Placement of this run reads +34.1 ps of setup with ideal clocks.
The congestion report reads as below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              383388         65835           17.17%             0 /  0 /  0
    M3              462879        168560           36.42%             0 /  0 /  0
    M4              368909         33641            9.12%             0 /  0 /  0
    M5              337144        107438           31.87%             0 /  0 /  0
    M6              271916          9127            3.36%             0 /  0 /  0
    M7              244663         16363            6.69%             0 /  0 /  0

The worst setup paths at the global route run from ``in_data`` through the
dispatcher's decode to its slot state registers. The input delay counts
from a register whose latency is 491.8 ps with the late derate, while the
capturing register is clocked at 412 to 423 ps with the early one, so the
path loses about 75 ps to the reference before any logic. Repair resized
19 cells and cloned one, which took the slack from -18.1 to +12.2 ps.

2. Timing by Step
=================

Each row below is the session's own report. Setup is at SS, in ps, with
``scan_en`` and ``test_mode`` free and their setup left out.

==================================  ==========  ==========  ==========
Step                                Setup SS    Hold SS     Hold FF
==================================  ==========  ==========  ==========
Clock tree, repaired (C3)           -2.8        +20.1       +5.0
Global route, before repair         -18.1       +20.6       n/a
Global route, SS repair             +12.2       +20.6       n/a
Hold repair, SS and FF              +12.2       +21.5       +5.0
Hold repair, FF alone               n/a         n/a         +5.0
Detailed route (route estimate)     +12.2       +21.5       n/a
==================================  ==========  ==========  ==========

3. Detailed Route
=================

The detailed route took 47 minutes on four threads. The markers fell from
4,970 after the first pass to 589, 305, 57, 24 and 22, and stayed at 22
(18 M3 spacing markers against the M3 pads of the grid's M2 to M7 via
stacks beside high-fanout scan enable buffers, four M2 end-of-line
markers at a port register) until the eighth pass, on stubborn tiles,
cleared them in 15 minutes at 19 GB. The router's report reads as below.

::

    Total wire length = 229795 um.
    Total wire length on LAYER M2 = 34745 um.
    Total wire length on LAYER M3 = 98040 um.
    Total wire length on LAYER M5 = 60202 um.
    Total wire length on LAYER M7 = 9407 um.
    Total number of vias = 187508.
    Number of violations = 0.

Fill (plain fillers of all three flavours), the supply connections, the
final database, the DEF and the GDS followed (``finish.tcl``,
``stream.py``). The GDS holds the top's cells and wires from the DEF, the
kit's cells once and the engine's own GDS, 213 cells with no empty one.
The routed top is pictured in ``images/cluster_routed.png``.

4. Not Run or Open
==================

The trial of the band adjustment and the runs at density 0.60 are not kept.
Antenna rules are not checked, because the kit has none.
