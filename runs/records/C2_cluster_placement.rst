.. ============================================================================
.. C2_cluster_placement.rst : cluster floorplan and placement at 1.25 ns
.. ============================================================================

==================================
C2. Cluster Placement at 1.25 ns
==================================

The cluster was placed with the engine of run E3 as a macro: ``u_engine0``
and ``u_engine1`` in R0 west of the spine, ``u_engine2`` and ``u_engine3`` in
MY east of it, a 23.976 um spine, 5.928 um channels and north and south bands
of about 12 um. The engine's LEF and Liberty views were written from its
placed database, one corner a session, with a trial clock tree built in the
session and not saved, so every figure here is an estimate. Run C1 used the
views of run E2 (die 263.1 x 365.0 um, WNS +32.7 ps).

The report reads as below (``excerpts/cluster_placed_worst_path.rpt``).

::

    Floorplan: engine 114.804 x 160.920 um, die 253.584 x 352.080 um
    Own cells: 14317, 2417.4 um2, SLVT 6.1 %
    worst slack max 59.6
    worst slack min 5.1

The worst path runs from ``in_data`` through the dispatcher's release FIFO
within the 570 ps left by the 680 ps ingress budget. The floorplan check
passed its 15 rules, and ``signoff run --early`` passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL, its best verdict).

The AXI input delays count from the mean arrival of ``axi_clk`` at the AXI
registers, not from the clock gate's source latency. The excerpt
(``excerpts/cluster_axi_launch.rpt``) shows the reference register's early
and late arrivals (374.6 and 432.1 ps) around the mean of 403.4 ps, and the
launch of ``s_axi_awvalid`` at the late arrival plus the 1,000 ps budget.

Not run: clock tree, routing, hold, power.
