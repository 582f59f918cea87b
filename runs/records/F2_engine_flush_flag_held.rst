.. ============================================================================
.. F2_engine_flush_flag_held.rst : the flush flag routed with neighbours held
.. ============================================================================

==========================================================
F2. Flush Flag in Metal with Untouched Wires Held (1.1)
==========================================================

Run F1 made the flush flag from the engine's spares, and its sign-off run
failed only the change's own goals: one cell counted as removed (the tie
cell that had held ``status[7]`` low lost its only load) and 368 nets
rerouted against a bound of 250 (the detailed router moved 148 neighbours
of the 220 nets it routed). Run F2 mends both causes in the flow and
leaves the bounds as they are.

1. The Tie Cell
===============

The map step (``flow/flag/engine_map.tcl``) no longer removes a tie net
that the change leaves with its driver alone. The tie cell takes one input
of the nearest free spare gate instead, which stays free, because that
input is still on a tie. The island's tie net that gave up the input is
changed as well.

::

    Tie _100224__7468 keeps a load: spare_r4c3_nand_1/A, 13.1 um away
    map  spares used 48  nets changed 220

2. The Held Route
=================

The route step is new (``flow/flag/engine_route.py``). Every net that the
change does not touch is held: its wire is set aside, its segments, vias
and the router's patches stand as special wiring of the same net, and its
guides go. Only the changed nets are routed, and afterwards each held net
gets its own wire back and loses the special wiring. The router never
moves special wiring. Three faults of the tools were met on the way, each
mended in the step:

=============================================  ============================================
Seen                                           Mended by
=============================================  ============================================
``evalTclString`` returns a Tcl error's text   each command runs under ``catch``, and an
as its result, so a failed route went on       error stops the step
The router stopped on the guides of the held   the held nets' guides are removed
(special) nets (DRT-0218, 1,001 times)
Segmentation fault in                          the block's stored access points are
``dbITerm::setAccessPoint`` as the router      removed before the route
wrote its access points back
Python cannot call the wire decoder's          the patches are read from the block's DEF
``getRect``, and the path iterator leaves      (98,675 of 98,675, checked by count), with
out the router's RECT patches                  ``TAPER`` clauses
=============================================  ============================================

A router marker against a held wire cannot be mended by the routed nets.
Such a held net is routed too in the next attempt (exit code 2), and the
route stops after 20 passes, since a marker that lasts that long is one of
these (a short with the held ``_000620_`` on M2 lasted from the 11th pass
to the 20th and on).

3. First Sign-off: Corner Spacing
=================================

The first route held every other net and routed 221 (the map's 220 and
``_000620_``) with no router marker. The frozen check found every base
layer, the placement and the pins unchanged, and the goals passed
(no cell added, removed or moved, 221 nets rerouted, bound 250). Routing
and DRC failed:

::

    FAIL  drc      rule/M2.S.6: 8, rule/M3.S.6: 18 (corner-to-corner spacing 20 nm)
    FAIL  routing  Corner_Spacing/M2: 18, Corner_Spacing/M3: 52
    SIGNOFF FAIL spgemm_engine_flag (not signed off): 27 passed; failed: routing, drc

The router does not hold its corner-to-corner rule (``CORNERSPACING
CONVEXCORNER SPACING 0.02`` in the technology LEF) against special wiring:
each of the 70 markers lies between a routed net and a held one. A full
detailed route of the result with every net regular, tried to mend them,
began by rerouting every net in its first pass and was stopped.

The router's own check (``drt::check_drc``) finds the 70 markers when it
reads the routed block in a session of its own; in the route's session it
found none of them, since there it reuses the route's view, where the held
nets are special. On the whole engine it takes about four minutes.

4. Keep-outs
============

The route step now writes the routed block, and each attempt that leaves
no router marker is checked with every net regular in a session of its
own (``flow/flag/route_check.tcl``, in strips 20 um wide). The check of the
whole engine at once took 39 GB and was stopped by the kernel beside the
route's session, twice; a strip of 30 um took 8 GB and 21 s.
``flow/flag/route_keepouts.py`` then turns each marker between a routed
and a held net into a keep-out, the marker's box grown by 20 nm on each
side, held as a shape of the held net in every later attempt. A keep-out
that blocks a routed net's pin gives a router marker, and that held net is
routed too. Markers on one net alone or between two held nets (the check
reports about 740 of them, which lie in the layout with spares and which
sign-off's routing check passed) are left to sign-off.

The step took three forms in this run, each started from the lists and
database that the one before had left:

==========  ===================================================================
Form        Attempts
==========  ===================================================================
A           Keep-outs as small as the marker (at least 10 nm a side), every
            listed net routed again in each attempt. Tried once from the first
            route's lists: the routed net stayed one track away and too near
            the same corner in 6 of 18 new markers, and five held nets were
            released. Dropped, and the lists begun again from the map.
B           Keep-outs of the marker and 20 nm, every listed net routed again in
            each attempt (attempts 1 to 6 below). Each attempt met about 20 new
            markers, since the routed nets took new paths each time.
C           As B, but once an attempt has routed without a router marker, the
            next starts from its database and routes only the nets that its
            check named, so the nets already routed clean keep their wires
            (attempts 7 to 11). A held net's guides are set aside for the route
            and put back after it, since attempt 8 first found four released
            nets without guides.
==========  ===================================================================

================  =======  ============  ========  ==============================================
Attempt           Routed   Keep-outs     Router    Outcome
                           held          markers
================  =======  ============  ========  ==============================================
1                 220      0             1         ``_000620_`` released
2                 221      0             0         check: 70 markers, 70 keep-outs
3                 221      70            12        11 held nets released
4                 232      61            0         check: 21 keep-outs
5                 232      82            10        8 held nets released
6                 240      72            0         check: 20 keep-outs, 18 nets to route again
7                 18       104           5         5 held nets released
8                 23       99            0         check: 1 keep-out, 8 nets to route again
9                 8        109           7         3 held nets released
10                11       107           0         check: 4 nets to route again
11                4        112           0         check: no marker between a routed net and
                                                   any other net
================  =======  ============  ========  ==============================================

The checks of attempts 2 and 4 were run again by hand in a session of
their own, after the check started from inside the route's session had
been stopped by the kernel for want of memory; every later check ran as
the committed loop runs it. In all, 245 nets were routed: the
map's 220 and 25 held nets that a router marker released. The final DEF
differs from that of the engine with spares in the wiring of 244 nets. The
committed flow (form C, up to 16 attempts) has not been run from the map's
database to its end in this run.

5. Sign-off
===========

After attempt 11 the late change's finish step (fill and supplies) wrote
the database and the GDS was streamed. The whole sign-off
run of ``signoff/spgemm_engine_flag.toml``, with ``--record``, passed on 7
threads:

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS spgemm_engine_flag: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the outline, the pins, their order, the placement
and every base layer unchanged from the engine with spares, with no
``except``; equivalence with the resynthesized RTL with both changes
passed. The goals: no cell added, removed or moved, and 244 nets rerouted
against the bound of 250.

==========================  ==============  ==============  ==============
Figure                      With spares     Flag, F1        Flag, F2
==========================  ==============  ==============  ==============
Setup, SS (ps)              +7.821          +7.363          +7.463
Hold, SS / FF (ps)          +18.1 / +2.927  +17.1 / +3.392  +18.4 / +3.286
Clock skew (ps)             79.3            79.5            79.3
Clock slew at TT (ps)       45.5            44.9            45.5
IR drop                     0.558%          0.560%          0.559%
Power, TT (mW)              59.53           59.54           59.54
Cells added / removed       704 / 0         0 / 1           0 / 0
Nets rerouted               350             368             244
Verdict                     PASS            FAIL (goals)    PASS
==========================  ==============  ==============  ==============

Every timing figure rests on the typical-only SRAM views and is an
estimate.

6. Views and the Top
====================

``make flag-engine-views`` wrote the views again from this run's SPEF, one
corner a session: ``status[7]`` has a register's arc at SS, TT and FF, and
the LEF is the released one byte for byte. The cluster's judge on them:

::

    judge  WNS +29.8 ps  hold +5.8 ps at SS/FF  status[7] loads failing: 0

The least hold on a ``status[7]`` path is +71.8 ps at FF (``u_engine0``),
and the worst slew 125.0 ps (``u_engine1``, bound 256 ps), so the top keeps
the spare cluster's cells and wires (run F3).

7. The Committed Loop from the Map (Run F4)
===========================================

The committed route loop (form C, ``make`` of ``routed.odb`` with
``FLAG_BUILD`` in a folder of its own, 8 threads on cores 0-7) was run once
from the map's database to its end, beside the sign-off runs above. The
map came out as in run F2 (48 spares, 220 nets changed).

==========  =======  ========  =====================================================
Attempt     Routed   Router    Outcome
                     markers
==========  =======  ========  =====================================================
1           220      1         ``_000620_`` released
2           221      0         check: 70 keep-outs, 52 nets to route again
3           52       16        held nets released
4           64       0         check: 14 keep-outs, 21 nets to route again
5           21       9         held nets released
6           26       0         check: 7 keep-outs, 12 nets to route again
7           12       1         a held net released
8           13       0         check: 1 keep-out, 1 net to route again
9           1        0         check: no marker between a routed net and any other
==========  =======  ========  =====================================================

It converged in 9 of the 16 attempts allowed, with 237 nets routed (the
map's 220 and 17 released) and 92 keep-outs, in about 80 minutes. Its
database was not finished, streamed or signed off in this run. The same
loop in the clean ``make signoff`` of release 1.1 (run S3) went through the
same attempts, and that layout passed its sign-off and release runs with
236 nets rerouted (setup +6.894 ps, FF hold +3.280 ps). Run S3's layout is
the one that release 1.1 ships.
