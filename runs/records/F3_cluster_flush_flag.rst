.. ============================================================================
.. F3_cluster_flush_flag.rst : the cluster with the flush flag engines
.. ============================================================================

==============================================
F3. Cluster with the Flush Flag Engines (1.1)
==============================================

The cluster of release 1.1 holds four copies of the engine with the flush
flag (run F2). The flag adds a register's arc on the engine's
``status[7]``, which release 1.0 tied low, and changes nothing else at the
engine's pins, so the top needs work only if a ``status[7]`` path fails
there, as ``status[6]`` did for the late change.

1. Judge
========

``make flag-cluster`` ran the late change's judge (``ECO_STATUS_BIT=7``)
on the cluster with spares (run P2), timed on the flag engine's views of
run F2, one corner a session:

::

    judge  WNS +29.8 ps  hold +5.8 ps at SS/FF  status[7] loads failing: 0

=================  ==========  ==========  ==========  ==========  ===========
Engine             SS max      SS min      FF max      FF min      Slew (ps)
                   (ps)        (ps)        (ps)        (ps)
=================  ==========  ==========  ==========  ==========  ===========
``u_engine0``      913.2       136.2       1037.9      71.8        13.0
``u_engine1``      719.1       312.6       909.9       186.3       125.0
``u_engine2``      885.8       157.6       1025.9      82.0        21.9
``u_engine3``      723.4       307.9       915.7       181.5       68.9
=================  ==========  ==========  ==========  ==========  ===========

The figures are the slacks of each engine's ``status[7]`` path to the
spine's register at each corner, and the worst slew on the net against the
judge's bound of 256 ps, read from its report; every path meets. The
nets were already buffered in the top, unlike ``status[6]`` before the late
change. The top therefore keeps the spare cluster's cells and wires: its
final database and DEF are those of run P2, and the GDS was streamed with
the flag engine's GDS in each of the four engine places.

2. Sign-off
===========

The whole sign-off run of ``signoff/spgemm_cluster_flag.toml``, with
``--record``, passed on 7 threads, with the four engines read through the
flag engine's LEF, views and GDS:

::

    PASS  frozen       5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS spgemm_cluster_flag: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found the outline, the pins, their order, the placement
and every base layer of the top unchanged from the cluster with spares,
and the goals no cell added, removed or moved and no net rerouted. The
bench, on the RTL with both changes, reads the new flag through AXI4-Lite
(Interface Specification, section 12).

==========================  ==============  ==============
Figure                      With spares     With the flag
==========================  ==============  ==============
Setup, SS (ps)              +27.465         +27.465
Hold, SS / FF (ps)          +26.1 / +5.778  +26.1 / +5.778
Clock slew at TT (ps)       34.1            34.1
Port skew, SS (ps)          37.2            37.2
IR drop                     1.591%          1.591%
Power, TT (mW)              245.76          245.76
Nets rerouted               104             0
Verdict                     PASS            PASS
==========================  ==============  ==============

Slack, power and drop equal the spare cluster's to the digit shown: the
engines' timing views changed only on ``status[7]``, whose paths have
hundreds of picoseconds of slack, and the command's power for an engine is
what its view states. Every timing figure rests on the typical-only SRAM
views and is an estimate.
