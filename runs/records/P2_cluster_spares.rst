.. ============================================================================
.. P2_cluster_spares.rst : spare cells in the cluster with the late change
.. ============================================================================

============================================
P2. Spare Cells in the Cluster (Release 1.1)
============================================

The spare stage (``make spare-cluster``) ran on the cluster with the late
change rebuilt from a clean build folder, whose DEF is byte-identical to run S2's
(run T1), with the top timed on the views of the engine with spares of
run P1.

1. Stage
========

Sixteen islands stand in the top: eight along the spine between the
engines, four in the north band and four in the south band. A first trial
spread the band islands over the whole band and left some 51 to 67 um from
any register, so each region's islands are now spread over the span of its
registers, and an island with no register within 10 um moves along its
region to the nearest one (two spine islands moved, by 10.7 and 27.3 um).

::

    Spare cells                   352
    Islands                        16
    Tie nets                       32
    Clock leaves joined            24
    Nets routed                    56
    Router markers                  0

``make spare-check-cluster`` passed: the farthest register of the top is
28.4 um from a spare cell, against the bound of 40 um. The same check on
the engine of run P1 gave 22.3 um against 30 um, and it failed, as it must,
on the released engine without spares and with a bound of 1 um.

2. Sign-off
===========

The whole sign-off run of ``signoff/spgemm_cluster_spare.toml`` passed
(31 checks, after a ``--record`` run that wrote its rows). The frozen check
found outline, pins, pin order and placement unchanged from the released
cluster, with the engines of run P1 in place.

::

    SIGNOFF PASS spgemm_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults

The figures below are the command's. Those that rest on the engine's views
or the typical-only SRAM views are estimates.

==========================  ==============  ==============
Figure                      Released (S2)   With spares
==========================  ==============  ==============
Setup, SS (ps)              +29.614         +27.465
Hold, SS / FF (ps)          +26.1 / +5.787  +26.1 / +5.778
Port skew, SS (ps)          37.1            37.2
Clock slew at TT (ps)       32.4            34.1
IR drop                     1.591%          1.591%
Power, TT (mW)              245.75          245.76
Cells added                 n/a             352
Nets rerouted               n/a             104 (bound 240)
==========================  ==============  ==============

Setup fell by 2.1 ps, on the top's paths to the engines, whose views with
spares clock their latest register 3.8 ps later at SS (265.9 to 269.7 ps).

3. Not Checked
==============

Scan shift, flat timing and the measures were not run on the cluster with
spares. Some spare flops stand on gated leaves (the egress FIFO's gated
clocks and ``axi_clk``), so a fix that uses one inherits that gating.
