.. ============================================================================
.. S3_make_signoff.rst : make signoff of release 1.1 from a clean checkout
.. ============================================================================

======================================================
S3. Make Signoff of Release 1.1 from a Clean Checkout
======================================================

``make signoff`` ran in a fresh clone of commit 1e9139c with an empty build
folder. The clone's parent folder held a copy of the locked limits from
the start, so every sign-off run compared them and passed lock. The run
built release 1.0's engine and cluster with the late change, the spare
cells at both levels, the flush flag in metal only, the whole sign-off run
of each of the four layouts that release 1.1 ships, the project's checks on
them and the hand-off. It took 311 minutes (21:12 to 02:23), within the
bound of six hours, and every step passed.

1. Steps
========

``flow/signoff.sh`` ran the steps below. The engine's steps ran alone, then
the engine track on cores 0-7, the cluster track on cores 8-11 (its
closing route on cores 8-14, as in run T1) and the RTL checks on cores
12-14, and at the end the two cluster sign-off runs side by side, the
checks and the hand-off.

=============================================  ======  ======  ==============================================
Step                                           Start   Min     Outcome
=============================================  ======  ======  ==============================================
Engine, RTL to GDS                             21:12   54      as run S2
Engine sign-off                                22:06   15      SIGNOFF PASS, 29 checks, figures of run S2
Reset and latency checks, frozen RTL           22:21   1       pass
Reset check, RTL with the flush flag           22:21   1       pass
Cluster, views to GDS with the closing stage   22:21   119     as run S2, picture byte-identical
Engine ECO, patch to GDS                       22:21   42      as run S2
Engine ECO sign-off and views                  23:02   14      SIGNOFF PASS, 30 checks, figures of run S2
Engine spares and their check                  23:16   12      704 cells in 32 islands, as run P1
Engine spares, sign-off and views              23:28   15      SIGNOFF PASS, 30 checks, figures of run P1
Engine flush flag, map and route loop          23:43   75      9 attempts, 92 keep-outs, as run F4
Engine flush flag, sign-off and views          00:58   13      SIGNOFF PASS, 30 checks
Cluster ECO                                    00:19   16      as run S2
Cluster spares and their check                 00:35   12      352 cells in 16 islands, as run P2
Cluster with the flush flag                    01:11   1       every status[7] path meets, top unchanged
Cluster spares sign-off                        01:12   38      SIGNOFF PASS, 31 checks
Cluster flush flag sign-off                    01:12   30      SIGNOFF PASS, 31 checks
Scan shift, flush flag engine and cluster      01:42   10      pass
Scan shift, spare engine and cluster           01:52   6       pass
Flat timing, flush flag, SS, TT and FF         01:58   13      pass
Measures, flush flag                           02:11   1       pass
Hand-off                                       01:42   41      every view; SDC, view, flat-set and XOR pass
=============================================  ======  ======  ==============================================

::

    SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spgemm_cluster_flag: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF STEPS PASSED

The flush flag's route loop gave the layout of run F4, attempt for
attempt, and so differs from run F2, which reached its layout through two
earlier forms of the loop. The committed pictures and pin tables came out
unchanged. Release 1.0's cluster sign-off runs are not part of this
target (they are ``make signoff-1.0``), and the cluster closing took 119
minutes here against 129 in run S2, with its full route on seven threads.

2. Figures
==========

The table gives the sign-off figures of the four layouts of release 1.1.
Slack is the command's, with extracted parasitics, 5% OCV and 40 ps setup
and 10 ps hold uncertainty. Every figure rests on the typical-only SRAM
views and is an estimate.

========================  ==============  ==============  ==============  ==============
Figure                    Engine spares   Engine flag     Cluster spares  Cluster flag
========================  ==============  ==============  ==============  ==============
Setup, SS, func (ps)      +7.821          +6.894          +27.465         +27.465
Hold, SS (ps)             +18.113         +18.416         +26.075         +26.075
Hold, FF (ps)             +2.927          +3.280          +5.778          +5.778
IR drop, worse rail       0.558%          0.559%          1.591%          1.591%
Power, TT (mW)            59.53           59.54           245.76          245.76
Wire length (um)          352,875         356,479         236,170         236,170
Cell area (um2)           8,379.6         8,379.6         3,080.4         3,080.4
Cells added               704             0               352             0
Nets rerouted             350             236             104             0
Earlier run               P1              F2              P2              F3
========================  ==============  ==============  ==============  ==============

The spare layouts and the flag cluster gave the figures of runs P1, P2 and
F3 to the last digit. The engine with the flag differs from run F2
(setup +7.463 ps, FF hold +3.286 ps, 244 nets rerouted): 236 nets rerouted
against the bound of 250, no cell added, removed, resized or moved, and
outline, pins, pin order, placement and base layers unchanged by the frozen
check. On its views the cluster's judge found every status[7] path
meeting timing (least FF hold +71.8 ps, worst slew 125 ps of 256 ps), as in
run F3, so the top kept the spare cluster's cells and wires.

The project's checks gave the figures below. The flat timing and measures
of the spare layouts are not steps of ``make signoff`` and were run after
it on the same build folder (cores 12-14).

=====================================  ====================  ====================
Check                                  Spares                Flush flag
=====================================  ====================  ====================
Flat setup, SS, func (ps)              +21.7                 +21.2
Flat hold, SS, TT, FF (ps)             +21.6, +10.9, +5.0    +21.6, +10.9, +4.9
Engine scan chains (flops)             2,321 and 3 x 2,320   2 x 2,322, 2 x 2,321
Idle spare flops, engine and cluster   64 and 32             59 and 32
Engine mean clock arrival, SS (ps)     281.2                281.3
IR drop, engine plus cluster           2.15%                2.15%
SLVT share, engine and cluster         9.15%, 4.07%         9.15%, 4.07%
=====================================  ====================  ====================

3. Release Runs
===============

Once each layout's sign-off run of S3 had passed, the command's release
run (``signoff run CONFIG --release``) ran on the same clone and build
folder, with its own output folder, on cores that the run left free.

========================  =====  =====  ===============================================
Configuration             Start  Min    Outcome
========================  =====  =====  ===============================================
``spgemm_engine_spare``   00:20  30     SIGNOFF PASS, 30 checks, 3 threads
``spgemm_cluster_spare``  00:47  48     SIGNOFF PASS, 31 checks, 4 then 3 threads
``spgemm_engine_flag``    01:11  20     SIGNOFF PASS, 30 checks, 8 threads
``spgemm_cluster_flag``   01:42  49     SIGNOFF PASS, 31 checks, 3 threads
========================  =====  =====  ===============================================

Each release run gave the figures of the sign-off run before it. The
pending list at commit 1e9139c held one row of the project's own, on this
run, which is removed in the commit that records it. A whole run of the
engine with the flag with ``--record`` then wrote its S3 figures into
``runs/signoff.csv`` in place of those of run F2 and passed.

4. Incidents
============

The engine with the flag routed while the cluster's closing route ran, and
memory in use reached 41 of 47 GB (20.6 GB for the flag's route, 21.1 GB
for the closing route). A swap file of 16 GB was added to the machine
during the run. Memory peaked at 44 GB at 01:16, when both cluster sign-off
runs and two release runs ran together with a load of about 28 on 15 cores,
and the swap file held less than 1 MB at the end. When a release run was
moved from cores 8-11 to cores 12-14, the command that moved it also caught
the processes of ``make signoff`` and the flag engine's sign-off run. They
were put back on their own cores within about a minute. Cores change no
result of the command or the flow, since the thread counts stayed as set.
The two cluster sign-off runs started while the release runs of the spare
cluster and the flag engine were still running, so their times are longer
than on idle cores.

5. Not Checked
==============

The kit's DRC deck ran on the windows that the command draws in every
sign-off and release run. No chip-level DRC or LVS was run with the
hand-off views. ``make signoff`` of release 1.1 runs the flat timing and
measures on the flag layouts only; those of the spare layouts were run
once after it, as section 2 says.
