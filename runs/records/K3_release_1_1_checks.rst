.. ============================================================================
.. K3_release_1_1_checks.rst : project checks on the release 1.1 layouts
.. ============================================================================

==============================================
K3. Project Checks on the Release 1.1 Layouts
==============================================

The project's own checks that the sign-off command does not make were run
on the layouts of release 1.1, stage by stage, with the committed make
targets: scan shift through every chain, flat timing of the cluster with
its four engines at SS, TT and FF in both modes, and the measures. Each
check read the layouts and the sign-off runs' netlists and SPEFs named
below, and wrote its logs under a build folder of its own. The checks
themselves are those of release 1.0, each seen to fail once on a bad input
(runs K1, K2).

1. Layouts with Spares
======================

Inputs: ``build/spare/engine/final.odb`` and ``build/spare/cluster/final.odb``
(runs P1 and P2), the netlists and SPEFs of the sign-off runs
``spgemm_engine_spare`` and ``spgemm_cluster_spare``, and the views of the
engine with spares. Folder: ``build/checks_spare``.

==============================  ==============================================  =======
Check                           Result                                          Verdict
==============================  ==============================================  =======
Scan shift, engine              4 chains of 2,321, 2,320, 2,320 and 2,320        PASS
                                flops, 256 bits each, no mismatch; 64 idle
                                spare flops outside the chains
Scan shift, cluster             4 chains of the top (1,339, 1,339, 1,338 and     PASS
                                131 flops) and 16 through the engines'
                                ports, 256 bits each; 32 idle spare flops
Flat timing, func               setup +21.7 ps at SS, +158.9 ps at TT; hold      PASS
                                +21.6 ps at SS, +10.9 ps at TT, +5.0 ps at FF
Flat timing, shift              setup +5,423.6 ps at SS; hold +21.6 ps at SS,    PASS
                                +10.9 ps at TT, +5.0 ps at FF
Measures, engine                cell utilization 59.68% (at most 65), SLVT       PASS
                                9.15% (at most 35), mean clock arrival at the
                                flops 281.2 ps (at most 300), spread at 533
                                port registers 29.2 ps (at most 60)
Measures, cluster               cell utilization 20.39% (at most 45), SLVT       PASS
                                4.07%, mean clock arrival 527.0 ps (at most
                                600)
IR drop split                   engine 0.56% (share 0.75%), cluster 1.59%        PASS
                                (share 2.25%), sum 2.15% (at most 3%)
==============================  ==============================================  =======

The spare flops sit on leaves of the clock tree, and the engine's mean
clock arrival at its flops, 281.2 ps, stays within the specification's
300 ps bound (280.5 ps in release 1.0's engine with the late change, run
S2). The excerpt of the log is ``runs/excerpts/k3_spare_checks.rpt``.

2. Layouts with the Flush Flag
==============================

Inputs: ``build/flag/engine/final.odb`` (run F2) and
``build/flag/cluster/final.odb`` (run F3, the spare cluster's database),
the netlists and SPEFs of the sign-off runs ``spgemm_engine_flag`` and
``spgemm_cluster_flag``, and the flag engine's views. Folder:
``build/checks_flag``.

==============================  ==============================================  =======
Check                           Result                                          Verdict
==============================  ==============================================  =======
Scan shift, engine              4 chains of 2,322, 2,322, 2,321 and 2,321        PASS
                                flops, the five new flops among them, 256 bits
                                each, no mismatch; 59 idle spare flops
Scan shift, cluster             as with spares: 4 chains of the top and 16       PASS
                                through the engines' ports; 32 idle spare flops
Flat timing, func               setup +21.3 ps at SS, +158.9 ps at TT; hold      PASS
                                +21.6 ps at SS, +10.9 ps at TT, +4.9 ps at FF
Flat timing, shift              setup +5,423.6 ps at SS; hold +21.6 ps at SS,    PASS
                                +10.9 ps at TT, +4.9 ps at FF
Measures, engine                cell utilization 59.68%, SLVT 9.15%, mean        PASS
                                clock arrival 281.2 ps, spread at 534 port
                                registers 29.2 ps
Measures, cluster               as with spares (20.39%, 4.07%, 527.0 ps)         PASS
IR drop split                   engine 0.56%, cluster 1.59%, sum 2.15%           PASS
==============================  ==============================================  =======

Flat timing reads the four engines through the flag engine's netlist and
SPEF, so the ``status[7]`` paths from the new flop through the port buffer
to the spine's registers are timed with both levels' wires. The spread
counted 534 port registers against 533 with spares; which register is the
added one was not listed. The excerpt of the logs is
``runs/excerpts/k3_flag_checks.rpt``.

3. Not Run
==========

Neither set was run from a clean checkout by ``make signoff``; each check
read the layouts built stage by stage.
