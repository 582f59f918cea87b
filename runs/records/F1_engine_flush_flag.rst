.. ============================================================================
.. F1_engine_flush_flag.rst : the flush flag in metal on the engine's spares
.. ============================================================================

====================================================
F1. Flush Flag in Metal on the Engine's Spares (1.1)
====================================================

The flush flag of the specification's section 15 was made on the engine
with spare cells of run P1 by ``make flag-engine``: the RTL with both
changes was synthesized as the reference for equivalence, the map step
(``flow/flag/engine_map.tcl``) took spares for each gate and flop of the
change, and the late change's route and finish steps routed the changed
nets and wrote the database. No cell was added, moved or removed.

1. Map
======

Each lane's flag takes four ``AND5x1`` and five ``AND4x1`` for the zero
tests of the stage 5 word and the reset, one ``NOR2x1`` and one spare
flop, from the two or three islands nearest its merge. The sticky
``status[7]`` takes an ``AND5x1``, a ``NOR2x1``, an ``INVx1`` before the
port buffer that the constant drove, and a flop from the island nearest
the pin. The five flops were joined to the shortest chains in metal.

::

    spares used 48  nets changed 219
    20 AND4x1, 17 AND5x1, 5 NOR2x1, 1 INVx1, 5 SDFHx1

2. Attempts
===========

==========  ======================================  ==========================================
Attempt     Route                                   Outcome
==========  ======================================  ==========================================
1           3 threads                               stopped by the kernel for want of memory,
                                                    beside run T1 (17 GB at its peak)
2           3 threads                               DRT-1231 on a chain pin beside a new
                                                    flop (``queue_sum[8][8]/SI``) in pass 2;
                                                    that net is unrouted in later attempts
3           8 threads, 216 nets, no marker          sign-off failed electrical only: slew on
                                                    ``scan_en`` up to 380 ps at SS
4           8 threads, 220 nets, no marker          sign-off passes all but the goals
                                                    (section 3)
==========  ======================================  ==========================================

Attempt 3 joined the new flops' scan enables to the ``scan_en`` port's own
net, whose loads are the first buffers of its tree and a few registers of
the late change. The five new stubs raised that net's slew at SS to 346 ps
at the port and 380 ps at the farthest new flop, against the library's
320 ps, at 16 pins in both modes. Every other check that had ended by then
passed, slack, frozen (with ``base_layers``), equiv and lvs among them.
The map step now joins each new flop's ``SE`` to the nearest net of the
tree's buffers.

3. Sign-off
===========

Attempt 4 joined each new flop's ``SE`` to the nearest buffered net of
``scan_en`` and routed 220 nets (the 219 of the map and the chain net that
DRT-1231 had named) with no marker. Its whole sign-off run, with
``--record``, passed every check but the change's own goals.

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  goals        3 of 5 items passed
            fail cells_removed: 1 (at most 0)
            fail nets_rerouted: 368 (at most 250)
    SIGNOFF FAIL spgemm_engine_flag (not signed off): 28 passed; failed: goals

The frozen check found outline, pins, pin order, placement and every base
layer unchanged from the engine with spares. Equivalence with the RTL with
both changes, resynthesized, passed, the spare flops standing in for the
new registers under their own names. The tie cell that held ``status[7]``
low keeps its place, but lost its only load, and the command counts it as
a removed cell. The router moved 148 neighbours beside the 220 routed
nets, more than the bound's third. Both misses stand in
``signoff/pending`` with their figures.

==========================  ==============  ==============
Figure                      With spares     With the flag
==========================  ==============  ==============
Setup, SS (ps)              +7.821          +7.363
Hold, SS / FF (ps)          +18.1 / +2.927  +17.1 / +3.392
Clock skew (ps)             79.3            79.5
Clock slew at TT (ps)       45.5            44.9
IR drop                     0.558%          0.560%
Power, TT (mW)              59.53           59.54
Cells added / removed       704 / 0         0 / 1
Nets rerouted               350             368
==========================  ==============  ==============

``make check-scan-engine`` on the flag engine passed: four chains of
2,322, 2,322, 2,321 and 2,321 flops, the five new ones included, with the
59 idle spare flops outside the chains. It had failed on those 59 before
the check learned to count idle spares apart.

4. Views and the Top
====================

``make flag-engine-views`` wrote the flag engine's views from its sign-off
SPEF, one corner a session. ``status[7]`` has a register's arc at every
corner, and the LEF is the released one byte for byte. The cluster's judge
(``make build/flag/cluster/final.odb``, the late change's judge with
``ECO_STATUS_BIT=7``) timed the cluster with spares on these views.

::

    judge  WNS +29.8 ps  hold +5.8 ps at SS/FF  status[7] loads failing: 0

Every ``status[7]`` path meets setup and hold at SS and FF, the least hold
being +70.9 ps at FF from ``u_engine0``, and the worst slew is 125.0 ps,
from ``u_engine1``. Unlike ``status[6]`` before the late change, these nets
were already buffered in the top, so the top needs no change and keeps the
spare cluster's cells and wires.

5. Not Checked
==============

The cluster with the flush flag has no GDS and no sign-off run yet. Flat
timing and the measures were not run on the flag layouts. Every timing
figure rests on the typical-only SRAM views and is an estimate.
