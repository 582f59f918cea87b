.. ============================================================================
.. S2_make_signoff.rst : make signoff from a clean checkout, to its end
.. ============================================================================

=============================================
S2. Make Signoff from a Clean Checkout to GDS
=============================================

``make signoff`` ran in a fresh clone of commit 944311f with an empty build
folder, on a machine with none of the earlier runs' build folders. The
clone's parent folder held a copy of the locked limits, so that the lock
check had something to compare, from the engine ECO's sign-off on. An
earlier start of the same run was ended with its machine, and nothing of it
was kept.

1. Steps
========

``flow/signoff.sh`` ran the steps below, each sign-off step a whole run of
the command. The engine's steps ran alone, and the three tracks after them
side by side, the cluster on cores 8-11, the engine ECO on cores 0-7 and
the RTL checks on cores 12-14. The continuous-integration script ran once
beside the engine's flow, in its own clone.

=============================================  ======  ======  ========================================
Step                                           Start   Min     Outcome
=============================================  ======  ======  ========================================
Engine, RTL to GDS                             21:06   60      as run E9
Engine sign-off                                22:07   12      SIGNOFF PASS, 28 checks
Reset and latency checks, frozen RTL           22:18   1       pass
Reset check, RTL with the late change          22:18   1       pass
Cluster, views to GDS with the closing stage   22:18   129     as run C9
Engine ECO, patch to GDS                       22:18   33      141 cells added, 255 removed
Engine ECO sign-off                            22:51   12      SIGNOFF PASS, 30 checks
Engine ECO views                               23:04   2       written
Cluster sign-off                               00:27   44      SIGNOFF PASS, 30 checks
Cluster ECO and its sign-off                   00:27   40      SIGNOFF PASS, 31 checks
Scan shift, closed engine and cluster          01:11   8       pass
Flat timing, closed, SS, TT and FF             01:18   14      pass
Measures, closed                               01:32   1       pass
Scan shift, with the late change               01:07   8       pass
Flat timing, with the late change              01:15   16      pass
Measures, with the late change                 01:31   2       pass
Hand-off                                       01:07   44      every view, each SDC read back
=============================================  ======  ======  ========================================

::

    SIGNOFF PASS spgemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spgemm_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASSED

The engine's own sign-off ran before the copy of the locked limits was put
beside the clone, so its lock check had nothing to compare. Every later
run compared the copies and passed lock. The whole run took 285 minutes,
against about five hours estimated in run S1.

2. Figures
==========

The table compares the sign-off figures of this run with those of the
runs built stage by stage. Slack is the command's, with extracted
parasitics, 5% OCV and 40 ps setup and 10 ps hold uncertainty. Every
figure rests on the typical-only SRAM views and is an estimate.

========================  ==============  ==============  ==============  ==============
Figure                    Engine          Engine ECO      Cluster         Cluster ECO
========================  ==============  ==============  ==============  ==============
Setup, SS, func (ps)      +7.658          +7.192          +29.613         +29.614
Hold, SS (ps)             +17.993         +17.917         +26.053         +26.053
Hold, FF (ps)             +3.072          +2.799          +5.781          +5.787
IR drop, worse rail       0.558%          0.558%          1.591%          1.591%
Power, TT (mW)            59.46           59.48           245.75          245.75
Wire length (um)          350,220         352,330         235,950         235,950
Cell area (um2)           8,294.5         8,302.6         3,041.8         3,042.0
Clock slew at TT (ps)     43.9            43.9            32.4            32.4
Port skew, SS (ps)        13.6            13.6            37.1            37.1
Earlier run               E9              X5              C9              X6
========================  ==============  ==============  ==============  ==============

The project's own checks gave the figures below on the same databases.

=====================================  ====================  ====================
Check                                  Closed                With the late change
=====================================  ====================  ====================
Flat setup, SS, func (ps)              +21.0                 +21.3
Flat hold, SS, TT, FF (ps)             +21.5, +11.0, +5.0    +21.5, +10.9, +5.0
Engine scan chains (flops)             4 x 2,318             2,321 and 3 x 2,320
Engine mean clock arrival, SS (ps)     280.1                 280.5
IR drop, engine plus cluster           2.15%                 2.15%
SLVT share, engine and cluster         9.21%, 4.13%          9.26%, 4.13%
=====================================  ====================  ====================

The engine and the cluster came out with the figures of runs E9 and C9 to
the last digit, as in run S1, and the cluster ECO with those of run X6. The
cluster ECO again added the two buffers on the status[6] net from
``u_engine3`` and rerouted seven nets. The engine ECO differs from run X5
as section 3 describes, and flat setup with the late change moved from
+21.4 ps to +21.3 ps with it.

3. Engine ECO Rebuilt
=====================

This is the first engine ECO built with the patch step that marks
``scan_en`` as changed when it connects a new register's scan enable. The
patch step listed 141 cells added, 255 removed and 277 nets changed, 276
of them those of run X5 and ``scan_en``. The route rerouted 418 nets and
left no router marker. Every new register's SE pin is on ``scan_en``, and
the routing, LVS and parasitics checks pass.

::

    patch   cells added 141 removed 255 nets changed 277 deleted 255
    repair  repair cells 125  WNS 28.2 ps  hold ss -16.5 ff -19.3 ps
    route   nets routed 418  router markers 0
    final   WNS 9.9 ps  hold ss 17.9 ff 4.9 ps  added 266 removed 255 nets 417

The route differs from that of run X5, which had not routed ``scan_en``
again, so setup at SS moved from +7.184 ps to +7.192 ps and hold at FF
from +3.159 ps to +2.799 ps. The frozen check found no change to outline,
pins, pin order or placement.

4. Release Runs
===============

Once each configuration's sign-off run of S2 had passed, the command's
release run (``signoff run CONFIG --release``) ran on the same clone and
build folder, with its own output folder, on cores that the run left free.

======================  =====  =====  ===============================================
Configuration           Start  Min    Outcome
======================  =====  =====  ===============================================
``spgemm_engine``       22:23  27     SIGNOFF PASS, 29 checks, 3 threads
``spgemm_engine_eco``   23:07  15     SIGNOFF PASS, 30 checks, 8 threads
``spgemm_cluster``      00:30  64     SIGNOFF PASS, 30 checks, 3 threads
``spgemm_cluster_eco``  01:34  41     SIGNOFF PASS, 31 checks, 4 threads
======================  =====  =====  ===============================================

::

    SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spgemm_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each release run gave the figures of the sign-off run before it, but for
the bench's simulation time. At commit 944311f the pending list still held
two rows of the project's own, on the full run and on the engine ECO's
rebuild, which this run closed. They are removed in the commit that
records the run. A whole run of the engine ECO
with ``--record`` then wrote its S2 figures into ``runs/signoff.csv`` in
place of those of run X5 (setup 0.007192 ns, hold 0.002799 ns, wire length
352,330 um) and passed.

5. Not Checked
==============

The kit's DRC deck ran on the windows that the command draws, 41 of the
engine's 204 and 188 of the cluster's 936, in every sign-off and release
run. The lock check of the engine's own sign-off had nothing to compare, as
section 1 says, and its release run compared the copies and passed. No
chip-level DRC or LVS was run with the hand-off views.
