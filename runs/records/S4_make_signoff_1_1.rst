.. ============================================================================
.. S4_make_signoff_1_1.rst : make signoff-1.1 within a memory plan, baseline
.. ============================================================================

==========================================================================
S4. Make Signoff of Release 1.1 within a Memory Plan (Release 1.2 Baseline)
==========================================================================

``make signoff-1.1`` ran in a fresh clone of commit 57bde6e with an empty
build folder, an empty home folder and no swap on the machine. The clone's
parent folder held a copy of the locked limits. Commit 57bde6e differs from
run S3's 1e9139c in the make signoff script alone: the memory plan (the
flush flag's route waits until the cluster's closing route has ended), the
spare layouts' sign-off, scan, flat timing and measures as soon as the
spare cluster exists, a memory sampler, and ``make start-check`` on the
start files of release 1.2. Every step passed in 376 minutes (03:37 to
09:53), and the run is the baseline of release 1.2.

1. Steps
========

``flow/signoff_1.1.sh`` ran the steps below.

=============================================  ======  ======  ==============================================
Step                                           Start   Min     Outcome
=============================================  ======  ======  ==============================================
Engine, RTL to GDS                             03:37   57      as runs S2 and S3
Engine sign-off                                04:35   10      SIGNOFF PASS, 29 checks
Reset and latency checks, both RTLs            04:46   1       pass
Cluster, views to GDS with the closing stage   04:46   128     as run S3, closing route 06:11 to 06:50
Engine ECO, patch to GDS                       04:46   37      as run S3
Engine ECO sign-off and views                  05:23   19      SIGNOFF PASS, 30 checks
Engine spares and their check                  05:44   14      704 cells in 32 islands, as run P1
Engine spares, sign-off and views              05:59   13      SIGNOFF PASS, 30 checks
Engine flush flag, map and route loop          06:55   84      waited 43 minutes for the closing route; 9
                                                               attempts, as runs F4 and S3
Cluster ECO                                    06:55   14      as run S3
Cluster spares and their check                 07:09   11      352 cells in 16 islands, as run P2
Scan shift, spare engine and cluster           07:20   5       pass
Cluster spares sign-off                        07:26   46      SIGNOFF PASS, 31 checks
Flat timing, spares, SS, TT and FF             08:13   16      pass, as after run S3
Measures, spares                               08:30   1       pass
Engine flush flag, sign-off and views          08:19   16      SIGNOFF PASS, 30 checks
Cluster with the flush flag                    08:36   1       every status[7] path meets, top unchanged
Cluster flush flag sign-off                    08:37   24      SIGNOFF PASS, 31 checks
Scan shift, flush flag engine and cluster      08:37   9       pass
Flat timing, flush flag, SS, TT and FF         09:02   16      pass, as run S3
Measures, flush flag                           09:18   1       pass
Start files of release 1.2                     09:20   1       both equal to the committed files
Hand-off                                       09:02   51      every view; SDC, view, flat-set and XOR pass
=============================================  ======  ======  ==============================================


::

    SIGNOFF PASS spgemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_engine_flag: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spgemm_cluster_flag: 31 passed; not applicable: antenna, rebuilt, faults
    start engine: equal to flow/start/spgemm_engine.def
    start cluster: equal to flow/start/spgemm_cluster.def
    START CHECK PASS
    PEAK MEMORY 43.1 GB at 06:03:01, swap in use 0.0 GB (largest: openroad.bin 18.9 GB)
    SIGNOFF STEPS PASSED

2. Memory
=========

The script samples memory in use and swap every 30 seconds and the three
largest processes (``build/logs/signoff_1.1/memory.log``). Beside it ran
other work on the machine: trial tree builds of release 1.2 (one
to two tool runs of about 1.5 GB each), a global route of release 1.2's
engine (2.4 GB), CI in another clone (05:28 to 05:58) and, at 06:00, a
power breakdown of the cluster in Python (7.5 GB). The machine's own peak
therefore overstates the run's. From 06:24 on, a second sampler summed
the resident memory of the run's own processes alone.

=================================  ======  ===========================================
Sample                             GB      Largest processes (GB)
=================================  ======  ===========================================
Machine, 05:12 (late change and    34.1    engine route 18.2, cluster route 9.8,
cluster routes)                            side jobs about 5.6
Machine, 06:03, peak               43.1    cluster route 18.9, engine spare route 8.7,
                                           side jobs about 10 (Python 7.5)
Run's own processes, from 06:24    29.0    at 07:29: flag route beside the spare
                                           cluster's sign-off
Swap in use                        0.0     every sample
=================================  ======  ===========================================

Less the side jobs, the run's own peak was about 33 GB, at 06:03, with the
cluster's route and the engine's spare route side by side. The flag route
waited from 06:12, when the engine's spare views were done, until the
closing route ended at 06:55, and peaked at 21.0 GB of the run's own 29.0
GB. The plan held the largest pair of routes to the cluster route and one
engine route, as designed.

The run took 376 minutes against run S3's 311. About 43 minutes of it is
the flag route's wait, which the memory plan costs, and the rest is the
other jobs on the same cores (the engine ECO's sign-off
took 19 minutes against 12 while CI ran beside it).

3. Figures
==========

Every figure of the six sign-off runs equals run S3's, except the
bench's simulation time (``rtl_simulation_s``), and each run's record
check passed against ``runs/signoff.csv``. The engine with the flush flag
gave setup +6.894 ps at SS, hold +3.280 ps at FF, 59.542 mW at TT of which
42.091 mW SRAM macros, so 17.451 mW of logic power, and leakage
1.148 mW. The power breakdown of its sign-off run
(``runs/excerpts/power_breakdown_s4.rpt``) is that of run S3 line for
line, and is the baseline of release 1.2 (specification, section 8.5).
The flat timing, scan and measures of both spare layouts, which run S3 ran
once after its ``make signoff``, gave the same figures inside this run.
The island pictures written from this run's databases are byte-identical
to the committed ones.

4. Not Checked
==============

The kit's DRC deck ran on the windows that the command draws in every
sign-off run. No chip-level DRC or LVS was run with the hand-off views. No
release run (``--release``) was made on this build, since release 1.1 was
released from run S3 and this run only rebuilds it as the baseline.
