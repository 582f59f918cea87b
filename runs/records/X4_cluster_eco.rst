.. ============================================================================
.. X4_cluster_eco.rst : the late change on the closed cluster of run C9
.. ============================================================================

===========================================
X4. Cluster ECO on the Closed Cluster C9
===========================================

The four engines of the closed cluster of run C9 take the views and GDS of
the ECO engine of run X3 (``make eco-cluster``). The top's RTL does not
change, so the ECO at the top judges the new paths from each engine's
``status[6]`` to the spine's status register, repairs them if they fail,
and streams the top with the ECO engine's GDS. Figures are from
``build/eco/cluster`` and the sign-off folder
``build/signoff/spgemm_cluster_eco``.

1. Paths from status[6]
=======================

Each ``status[6]`` path met setup and hold at SS and FF on OpenRCX
parasitics, with at least 44.2 ps of hold at FF (``u_engine0``). The
first whole sign-off run of the ECO configuration found the bit's nets
unbuffered for slew, because the frozen top was repaired while the bit was
tied.

::

    FAIL  electrical   11 of 13 items passed, 74 s
            fail slew/func/SS: 1 pins over; worst _19157_/A 0.3436 ns (at most 0.32)

The pin is the spine's load on the net from ``u_engine3``. The judge step
now reads the slew at every load of the four nets and sends a net to the
repair step when it comes within the flow's 20% slew margin of the limit.

========================  ===========  =============
Engine                    Slew (ps)    Load
========================  ===========  =============
``u_engine0``             48.9         ``_19279_/A``
``u_engine1``             146.0        ``_19149_/A``
``u_engine2``             66.2         ``_19286_/A``
``u_engine3``             343.6        ``_19157_/A``
========================  ===========  =============

2. Attempts
===========

The first three attempts did not reach a layout that sign-off could pass.
Each fault is in the ECO's own scripts and was fixed there.

=====  ==========================================  ==========================================
Try    Failure                                     Fix
=====  ==========================================  ==========================================
1      ``frozen``: the start is the final layout    The start is the closed layout's DEF,
       itself (the top's database came out byte    written by the same finish step
       for byte the closed one)
2      Sign-off on a closed cluster that was       The closing stage writes the database
       written after extraction: router patches    without extraction (run C9), and the ECO
       lost, 13,823 Min_Area markers on M2,        was run again on the new closed layout
       6 GDS shapes missing, and the slew above
3      Repair of ``u_engine3``'s net: the route    Judge and repair in separate sessions, so
       met 433,605 markers in its first pass,      that the repair reads the closed database
       because the session's extraction had        with its patches
       dropped the patches of every net
4      DRT-1231 on ``u_spine1.wr_data[100]``       The route step unroutes the pin's net
       SE, beside a new buffer                     (the scan enable ``net3352``) and runs again
=====  ==========================================  ==========================================

The repair added two buffers on the net from ``u_engine3`` (RSZ-0038,
one net). The hold repair of the same step found the two-corner session's
misses elsewhere in the top (RSZ-0064), where every net is held, and added
nothing. The fifth attempt unrouted the four ``status[6]`` nets, the two
new nets and the scan enable net, and its detailed route ended after 24
minutes on four threads and four optimization passes with no marker.
``cluster_finish.tcl`` filled the top again, and the GDS was streamed with
the ECO engine's GDS.

3. Sign-off
===========

The whole run of ``signoff/spgemm_cluster_eco.toml`` on the routed layout
(``--out build/signoff/spgemm_cluster_eco``, commit 5aeaf92's pending
list) passed 29 checks, the RTL checks on the patched RTL among them, and
failed only the ECO's own goal on rerouted nets.

::

    PASS  electrical   13 of 13 items passed, 66 s
    PASS  frozen       4 of 4 items passed, 95 s
    PASS  drc          3 of 3 items passed, 843 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 73 (at most 20)
    SIGNOFF FAIL spgemm_cluster_eco (not signed off): 29 passed; failed: goals

==============================  ==============  ==============
Figure                          Run C9          This run
==============================  ==============  ==============
Setup WNS, SS (ps)              +29.6           +30.0
Hold WNS, FF (ps)               +5.8            +5.3
Worst slew, SS (ps)             284.1           311.3
Cells added / removed / moved   n/a             2 / 0 / 0
Nets rerouted                   n/a             73
==============================  ==============  ==============

The worst slew moved to the scan enable pin of ``u_spine2.status[5]``
(311.3 ps against 320 ps), on the scan enable net that the route step
unrouted. The bound of 20 rerouted nets was set for a few hold buffers on the four
``status[6]`` nets. Seven nets were unrouted on purpose, and the detailed
router moved 66 of their neighbours, as it does on any routed database.
The bound stays, and the miss is listed. The command wrote the run's
figures into ``runs/signoff.csv`` although the run failed, and they were
not kept.

4. Flat Timing and Hand-off
===========================

``make check-flat`` on the sign-off netlists and SPEF of runs X3 and X4
(``CHECKS_BUILD=build/checks_eco``) failed in every session before judging,
on 368 drivers without parasitics (92 in each engine):

::

    Warning 1650: build/signoff/spgemm_engine_eco/parasitics/FF.spef line 3619825, net eco_netg_lane[3].u_merge.flushed_word[7] not found.
    FAIL func FF: 368 loaded drivers lack parasitics, first: u_engine0/eco054953/Y ...

The ECO's patch step had named its new nets after the patched RTL's
``flushed_word[*]`` wires, brackets and dots included, and the SPEF carries
such a name without escapes, so a reader takes the brackets for a bus and
the dots for hierarchy. The slack that the sessions read with those nets
unannotated (setup +21.4 ps at SS, hold +5.0 ps at FF) is not a result.
``make handoff`` stopped at the engine's SDC check on the same 92 nets. The
patch step now names new nets and cells with word characters only
(commit 0afdb65), and a patch step run on the same inputs gave
the same 141 cells and 276 nets under the new names. The ECO is to be run
again from the patch step at both levels.
