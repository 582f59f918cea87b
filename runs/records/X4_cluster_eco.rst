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

The repair added two buffers on the net from ``u_engine3``. The fifth
attempt routes the three nets of that repair and the scan enable net.
