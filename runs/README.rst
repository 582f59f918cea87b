.. ============================================================================
.. README.rst : table of flow and sign-off runs
.. ============================================================================

====
Runs
====

1. Run Table
============

Each run that decided something has a record in ``records/``. The table
gives the stage reached and the main figures. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty, ideal clocks
and placement parasitics. Figures that rest on the typical-only SRAM views or
on the engine abstract are estimates. Overflow is from a trial global route.
DRC is not counted before routing.

=========  =======================  =========  =========  =======  =======  =========  ====  ============================
Run        Stage                    Commit     WNS (ps)   TNS      Hold     Overflow   DRC   Area
=========  =======================  =========  =========  =======  =======  =========  ====  ============================
E1         engine synthesis         d365259    n/a        n/a      n/a      n/a        n/a   64,002 cells, 12,073 um2
E2         engine placement         7ac7445    +1.0       0        +8.8     not run    n/a   119.6 x 167.4 um die,
                                                                                              63,022 cells, 56.5%
E3         engine placement         db117aa    +5.3       0        +8.6     0          n/a   114.8 x 160.9 um die,
                                                                                              55,454 cells, 56.5%
C1         cluster placement        7ac7445    +32.7      0        +5.9     0          n/a   263.1 x 365.0 um die,
                                                                                              14,300 own cells
C2         cluster placement        db117aa    +59.6      0        +5.1     not run    n/a   253.6 x 352.1 um die,
                                                                                              14,317 own cells
B1         bench and mutants        db117aa    n/a        n/a      n/a      n/a        n/a   dense_pair_cycles 1,024
=========  =======================  =========  =========  =======  =======  =========  ====  ============================

Hold before the clock tree is an ideal-clock figure and says little.

2. Pictures and Excerpts
========================

The placed layouts of run E3 and C2 are ``images/engine_placed.png`` and
``images/cluster_placed.png``, written by ``make pictures``. Report
excerpts of the same runs are in ``excerpts/``.
