.. ============================================================================
.. S1_make_signoff.rst : first make signoff from a clean checkout
.. ============================================================================

============================================
S1. First make signoff from a Clean Checkout
============================================

``make signoff`` ran in a fresh clone of commit 32284f0 with an empty build
folder, pinned to cores 8-14. At that commit the target ran its steps in
sequence. The run was stopped in its engine ECO step, before the ECO steps,
the checks on the ECO databases and the hand-off, so it is not a complete
run.

1. What It Reached
==================

The table lists the steps that ended, with the time each took.

============================================  ========  ===================================
Step                                          Minutes   Outcome
============================================  ========  ===================================
Engine, RTL to GDS                            61        as run E9
Engine sign-off                               12        SIGNOFF PASS, 28 checks
Cluster, views to GDS with the closing stage  126       as run C9
Cluster sign-off                              32        SIGNOFF PASS, 29 checks, record
Reset and latency checks                      1         pass
Scan shift, engine and cluster                4         pass
Flat timing, SS, TT and FF, both modes        12        pass
Measures                                      1         fail, engine mean clock arrival
Engine ECO, synthesis to GDS                  29        built, ``scan_en`` open
Engine ECO sign-off                           7         SIGNOFF FAIL, 13 checks
Engine ECO views                              2         written
============================================  ========  ===================================

Both levels came out as the stage-built runs. The engine's sign-off gave
setup +7.658 ps and hold +3.072 ps, the figures of run E9, and every stage
status line of the cluster's flow up to its route equals that of run C8.
The closing stage, whose make rule had not run end to end before, judged
the closed cluster at +29.6 ps setup at SS and +5.8 ps hold at FF, and the
cluster's sign-off gave setup +29.613 ps and hold +5.781 ps, those of run
C9. Its record check compared the 16 figures with ``runs/signoff.csv`` and
passed.

::

    SIGNOFF PASS spgemm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spgemm_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, whose parent folder
holds no locked limits.

2. Faults Found in the Later Steps
==================================

The later steps of the target were run on the stage-built databases while
this run went on, and two of them failed for faults in the project's own
scripts, both fixed in commit aaa5c01.

* ``make check-measures`` read the clock on placement parasitics when no
  SPEF was named, and the routed engine's mean arrival then read 307.2 ps
  against the specification's 300 ps, in this run too. On the sign-off SPEF it is 280.1 ps
  (run E9) and 280.5 ps (run X5). Each level's sign-off SPEF is now the
  default, and the ECO step names the ECO runs' SPEF.
* The IR split refused the ECO runs' reports, because it took a report by
  its configuration's name. It now takes a report by its top and still
  fails on the other level's report.

The engine ECO's sign-off failed on two more faults, both fixed after the
run.

::

    fail files: 19 named files do not exist: build/eco/src/rtl/spgemm_sram_64x256.sv, ...
    fail opens: 1 of 61684 nets open: scan_en (g_lane[0].u_merge.overflow_stored$_SDFF_PN0_/SE on V1 at 97.605 67.455 um does not reach port scan_en)

* The ECO configurations read the patched sources in ``build/eco/src``,
  which only ``make eco-src`` writes, and a clean build had not made them
  by then. The design, bench, coverage, mutants, gate-level and RTL checks
  failed on the missing files. Both ECO sign-off targets now make
  ``eco-src`` first.
* The patch step connects each new register's scan enable to ``scan_en``
  but did not mark the net as changed, so the route kept its old wire and
  the nine new SE pins stayed open (the routing, LVS and parasitics checks
  failed). In runs X3 and X5 the router had stopped on DRT-1231 at a
  ``scan_en`` pin, and the step then routed the whole net again, which hid
  the fault. This run's route met DRT-1231 on ``net6698`` only. The patch
  step now marks ``scan_en`` as changed. Run again on the inputs of run X5,
  it listed the same 276 nets and ``scan_en``, and the same 141 cells
  added and 255 removed. The engine ECO has not been rebuilt through its
  route and sign-off with this step.

Its timing differed slightly from run X3 (setup +7.199 ps against
+7.184 ps, hold +3.316 ps against +3.159 ps), as the route differed.

At commit 32284f0 the cluster ECO also still met the bound of 20 rerouted
nets with 73 (run X4), which the route step of run X6 fixed.

3. Time
=======

The engine took 73 minutes with its sign-off and the cluster 158 with its
sign-off. With the checks, the ECO steps and the hand-off, timed on runs X5
and X6 and on this run (about 20, 70, 45, 30 and 35 minutes), the sequence
needs about seven hours. ``flow/signoff.sh`` (commit e5d57a5) now runs the
cluster's flow, the engine ECO and the RTL checks side by side once the
engine is signed off, then the cluster's sign-off and checks beside the
cluster ECO, which leaves about five hours on the longest chain (engine,
cluster flow, cluster ECO, its sign-off, hand-off), an estimate. A make
signoff of the current commit from a clean checkout is still to be run to
its end.
