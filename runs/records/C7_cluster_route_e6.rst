.. ============================================================================
.. C7_cluster_route_e6.rst : cluster rebuilt on the corrected E6 views
.. ============================================================================

====================================================
C7. Cluster Rebuilt on the Corrected Engine Views
====================================================

The cluster was rebuilt from the grid (``pdn.tcl``) to GDS on the engine of
run E6, with the grid and views of run C6 and the flow of commit dc528de:
shift-mode hold repair at FF and SS, the resets held at 1 in shift mode,
12 ps of extra hold uncertainty at the engines' clk pins, a 10 ps hold
margin, registers taken off trunk nets and a 10% slew margin after global
route. The floorplan and synthesis of run C4 were kept. The layout was then
judged by sign-off with the layout, timing and power checks
(``--only``, E6's views and GDS by ``-D``, ``--out
build/signoff/cluster_c7``) and flat with the E6 engine. The RTL checks
(bench, coverage, mutants, gatesim) were not run here.

1. Flow
=======

Placement read +40.1 ps of setup with ideal clocks. Global route ended
with no overflow (M3 at 36.9%, the highest), and the detailed route with
no router marker after 60 minutes. Each row below is the stage's own
report, in ps at SS, the clock figures from the flow's estimate.

=================================  ========  ========  ========  ==========
Step                               Setup SS  Hold SS   Hold FF   clk mean
=================================  ========  ========  ========  ==========
Clock tree, trims and SS repair    -2.5      +9.7      n/a       534.1
Hold, SS and FF, functional        -25.0     +27.1     +8.6      534.1
Hold, FF, functional               n/a       n/a       +10.0     n/a
Hold, FF then SS, shift            n/a       +27.1     +10.0     533.9
Global route, repaired             +10.7     +29.0     n/a       543.6
=================================  ========  ========  ========  ==========

With the views of run C6 the tree builder took the engines' insertion as
189 to 270 ps and delayed the register tree to match, so the top's mean
arrival rose from 449 ps (run C3) to 534 ps. The trims then put three or
four ``BUFx4`` ahead of each engine to centre its hold. Shift mode found 64
hold misses at FF (-22.8 ps, AXI inputs and scan paths), which 194 buffers
mended. With the clock gates opened as in sign-off, the shift session
times all 4,151 registers. A first shift session without that saw 646.

2. Sign-off
===========

The checks that passed are structure, placement, crossings, grid, lvs,
parasitics, corners, macros, routing, exceptions, constrained, sdc and
power. DRC (188 windows, 82 minutes on shared cores) and the drop failed
only on their stale pending rows: no V6 spacing marker is left. The drop
met the top's share.

::

    Worstcase IR drop: 1.11e-02 V
    Percentage drop  : 1.59 %
    Worstcase IR drop: 1.10e-02 V
    Percentage drop  : 1.57 %

The figures equal the grid estimate of run C6. The failures were these.

===============  ===========================================================
Check            Failure
===============  ===========================================================
``slack``        hold/func/FF -14.1 ps, ``u_spine3.wr_data[63]`` to
                 ``u_egress_fifo.occupancy[3]`` SI, 8 endpoints; hold/func/TT
                 -1.1 ps, ``u_engine1/status[5]`` to ``u_spine1.status[5]``
``clocks``       port skew 88.7 ps at SS (limit 62.5),
                 ``u_egress_fifo.read_index[1]``, 8 of 756 port registers
``electrical``   slew 335.5 ps at SS (limit 320) at ``_19162_/A``, on the
                 134 um net from ``u_engine3/status[1]``
===============  ===========================================================

Shift-mode removal and hold, the crossings and the clock slew (worst
register pin well under 60 ps at TT) no longer fail.

3. Causes
=========

The hold and port-skew misses have one cause. The tree builder left two
trunk nets of the register tree in the spine (``clknet_3_4__leaf_clk_regs``
and ``clknet_3_2__leaf_clk_regs``) at 160 to 165 um, with leaf buffers
along them. Extracted, the far leaf ``clkbuf_leaf_97_clk_regs`` took 88 ps
at FF for a 6.9 fF load, so its registers were clocked some 60 ps later
than the flow's estimate, and paths into them lost hold. The same net held
the flop that broke the clock slew limit in run C5. The slew miss is an
engine output driving a long net, which the 10% margin at global route did
not cover once extracted.

4. Flat Timing
==============

``make check-flat`` ran on the netlists and SPEF of this run and of the
engine's run E6 (``FLAT_ENGINE_RUN=/var/cache/spgemm/e6/signoff_engine``).

==================================  ================  ================
Figure                              Run C5            This run
==================================  ================  ================
Engines' flops after the top's      +66 to +107 ps    +22 to +36 ps
mean, SS
Same at FF                          +57 to +79 ps     +29 to +40 ps
Setup, func SS                      +19.7 ps          +19.7 ps
Hold, func SS                       +13.6 ps          +3.3 ps
Hold, func FF                       -24.1 ps, 607     -14.6 ps, 8
                                    endpoints         endpoints
Worst FF path into an engine        -24.1 ps          none failing
==================================  ================  ================

At FF the remaining misses are the trunk's capture registers in the spine
(``u_spine1.status[5]`` from ``u_engine1``, -14.6 ps) and the path of the
sign-off miss (-14.1 ps). No path from the top into an engine fails. The
shift-mode sessions were stopped to free the cores for the next route.

5. Not Run
==========

The RTL checks and the shift-mode flat sessions were not run to the end. The engine of run E9 replaced E6 during this run, so
the layout is not taken further. Its sign-off and GDS stand in
``build/signoff/cluster_c7`` and ``build/cluster/c7``.
