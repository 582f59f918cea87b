.. ============================================================================
.. C8_cluster_route_e9.rst : cluster rebuilt on the engine of run E9
.. ============================================================================

====================================================
C8. Cluster Rebuilt on the Engine of Run E9
====================================================

The engine of run E9 passed its own sign-off and brought new views, written
by ``flow/cluster/abstract.tcl`` from its sign-off SPEF, and a LEF whose
obstructions changed. The cluster was therefore rebuilt from the floorplan
(synthesis kept) to GDS with the flow of commit 8830669: long clock nets
split after the tree (``repair_clock_nets -max_wire_length 60``) and a 20%
slew margin at the global route, on top of the changes of run C7. It was
judged by sign-off with every layout, timing and power check (``--only``
without the RTL checks, ``--out build/signoff/cluster_c8``), flat with the
engine of run E9, and by ``make check-measures-cluster``.

1. Flow
=======

Each row is the stage's own report, in ps, with the flow's parasitic
estimate. The global route ended with no overflow (M3 at 36.1%), and the
detailed route with no router marker after 77 minutes on four threads
shared with a sign-off run.

=================================  ========  ========  ========
Step                               Setup SS  Hold SS   Hold FF
=================================  ========  ========  ========
Placement, ideal clocks            +40.1     n/a       n/a
Clock tree, trims and SS repair    +7.3      +10.0     n/a
Hold, SS and FF, functional        -13.4     +26.1     +9.8
Hold, FF, functional               n/a       n/a       +10.0
Hold, FF, shift (194 buffers)      n/a       n/a       +10.0
Global route, repaired             +10.5     +25.3     n/a
Hold after global route            +0.2      +28.1     +10.0
Detailed route                     +0.2      +28.1     n/a
=================================  ========  ========  ========

``repair_clock_nets`` found six long clock nets and put nine buffers on
them. The longest trunk of run C7 (165 um) is gone.

2. Sign-off
===========

These checks passed: lock, design, size, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and electrical (whose only failure was its
pending row, since removed). The drop is that of run C7, 1.59% on VDD and
1.57% on VSS. DRC ran on 188 windows in 33 minutes and found no V6 spacing
marker and no rule that stock blocks keep clean. The run ends as below.

::

    PASS  drc          3 of 3 items passed, 1966 s
    SIGNOFF FAIL spgemm_cluster (not signed off): 19 passed; failed: electrical;
      open: slack, clocks, levels; not applicable: antenna; not run: bench,
      coverage, mutants, gatesim, rtl, frozen, rebuilt, goals, faults, record

``levels`` finds the engine's report of run E9 passing, but five engine RTL
files changed after it. Two checks failed on the layout.

===============  ===========================================================
Check            Failure
===============  ===========================================================
``slack``        hold/func/FF and hold/shift/FF -6.5 ps, 19 endpoints,
                 -28.5 ps in all, ``u_dispatcher.port_data[58]`` to
                 ``u_dispatcher.decode_data[58]`` D
``clocks``       port skew 79.0 ps at SS (limit 62.5 ps),
                 ``u_egress_fifo.packet_sent`` at 571.8 ps against a mean of
                 492.7 ps, 13 of 756 port registers; TT and FF pass
===============  ===========================================================

The hold misses launch from the dispatcher's port clock gate branch and are
captured on the ungated register tree, whose leaf buffers extraction
clocked later than the flow's estimate, which had left +10.0 ps at FF. The
worst slack of each check is listed in the run's ``report.json``.

3. Flat Timing
==============

``make check-flat`` ran on this run's netlist and SPEF and on those of the
engine's sign-off run E9, at SS, TT and FF.

==============================  ==========  ==========  ==========
Figure                          Run C5      Run C7      This run
==============================  ==========  ==========  ==========
Engines after the top's mean,   +57 to +79  +29 to +40  +22 to +42
FF (ps)
Setup, func SS (ps)             +19.7       +19.7       +21.0
Hold, func SS (ps)              +13.6       +3.3        +16.2
Hold, func TT (ps)              not run     not run     +5.9
Hold, func FF (ps)              -24.1       -14.6       -6.5
Failing endpoints, func FF      607         8           19
Top into an engine, FF          -24.1       passes      passes
==============================  ==========  ==========  ==========

The 19 misses at FF are the sign-off's, inside the top. No path between the
top and an engine fails at any corner. Shift mode reads the same: SS and TT
pass (hold +16.2 and +5.9 ps, setup +5,398.7 ps at SS), FF misses hold by
6.5 ps on the same 19 endpoints, and no removal check fails.

4. Measures
===========

``make check-measures-cluster`` on the final database with the sign-off's
SS parasitics reads a mean arrival of 526.0 ps at the top's flops (bound
600 ps, passes), a latest arrival of 606.9 ps and a skew of 119.8 ps
(reported only). The SLVT share is 4.2% and the cells fill 19.8% of the
core outside the macros.

5. Not Run or Open
==================

The RTL checks (bench, coverage, mutants, gatesim) were not run on this
layout, and no whole run with ``--record`` was made, so ``record`` stays
open. The hold misses at FF and the port skew at SS stay open. A post-route
hold repair at FF on the sign-off SPEF (a scratch session, not committed)
inserted 58 hold buffers against 96 endpoints within a 4 ps margin, and its
detailed route then stopped on DRT-1231 (no access point for
``u_egress_fifo.g_entry[4].stored[191]`` SE), so the layout of this run
stands unchanged.
