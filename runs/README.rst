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

=========  =======================  =========  =========  =======  =======  =========  ======  =============================
Run        Stage                    Commit     WNS (ps)   TNS      Hold     Overflow   DRC     Area
=========  =======================  =========  =========  =======  =======  =========  ======  =============================
E1         engine synthesis         d365259    n/a        n/a      n/a      n/a        n/a     64,002 cells, 12,073 um2
E2         engine placement         7ac7445    +1.0       0        +8.8     not run    n/a     119.6 x 167.4 um die,
                                                                                               63,022 cells, 56.5%
E3         engine placement         db117aa    +5.3       0        +8.6     0          n/a     114.8 x 160.9 um die,
                                                                                               55,454 cells, 56.5%
C1         cluster placement        7ac7445    +32.7      0        +5.9     0          n/a     263.1 x 365.0 um die,
                                                                                               14,300 own cells
C2         cluster placement        db117aa    +59.6      0        +5.1     not run    n/a     253.6 x 352.1 um die,
                                                                                               14,317 own cells
B1         bench and mutants        db117aa    n/a        n/a      n/a      n/a        n/a     dense_pair_cycles 1,024
B2         coverage                 91708ee    n/a        n/a      n/a      n/a        n/a     lines 99.3%, branches 99.3%
B3         bench and mutants        072a99f    n/a        n/a      n/a      n/a        n/a     mutants 28/30 and 30/30
K1         reset, latency, scan     91708ee    n/a        n/a      n/a      n/a        n/a     all pass, each fails once
K2         flat timing, measures    4d1d3cd    n/a        n/a      n/a      n/a        n/a     trial inputs
E4         engine clock tree        91708ee    +10.4      0        +2.0     n/a        n/a     3,231 hold buffers
E5         engine route             91708ee    +15.2      0        +1.7     0          0       60,236 cells, 69.7%
E6         engine sign-off          91708ee    +16.9      0        +5.0     n/a        0       FAIL: ir 1.34%
E7         engine grid trial        e08143e    +13.4      0        +4.6     0          0       FAIL: slew, clock slew;
                                                                                               ir 0.45%
E8         engine port windows      2c0707f    n/a        n/a      n/a      n/a        n/a     inputs -5 ps, cluster owns
                                                                                               63 to 86 ps
E9         engine sign-off          b86c896    +7.7       0        +3.1     0          0       PASS, ir 0.56%,
                                                                                               60,587 cells, 68.9%
C3         cluster clock tree       91708ee    -2.8       0        +5.0     n/a        n/a     4,018 top flops, skew 95.2 ps
C4         cluster route            91708ee    +12.2      0        +5.0     0          0       19,783 own cells
C5         cluster sign-off         e08143e    +20.0      0        -72.0    n/a        19,926  FAIL, see signoff/pending
C6         cluster grid trial       9746674    n/a        n/a      n/a      n/a        n/a     drop 1.59% (estimate)
C7         cluster route on E6      dc528de    +23.7      0        -14.1    0          0       FAIL: slack, clocks,
                                                                                               electrical; ir 1.59%
C8         cluster route on E9      8830669    +23.3      0        -6.5     0          see C8  FAIL: slack, clocks
C9         cluster closing on C8    c0d17c2    +29.6      0        +5.8     0          0       slack, clocks pass;
                                                                                               +591 delay cells, 94 swaps
X1         engine ECO trial on E6   16f4d9c    -30.4      n/a      -22.3    0          n/a     +731 / -175 cells,
                                                                                               stopped in detailed route
X2         engine ECO on E9         04f1c37    -99.7      -2195    +5.0     0          0       +740 / -175 cells, routed,
                                                                                               extracted; setup fails
X3         engine ECO on E9         ba44fdf    +7.2       0        +3.2     0          0       PASS, +266 / -255 cells,
                                                                                               flush after stage 5
X4         cluster ECO on C9        e9353f5    +30.0      0        +5.3     0          0       FAIL: goals (73 nets
                                                                                               rerouted), +2 cells
X5         engine ECO, plain names  0afdb65    +7.2       0        +3.2     0          0       PASS; flat with X4's top
                                                                                               passes, hold +5.0 ps
X6         cluster ECO on X5        a7028fd    +29.6      0        +5.8     0          0       PASS, +2 cells, 7 nets
                                                                                               rerouted; flat passes
S1         make signoff, clean      32284f0    +29.6      0        +5.8     0          0       both levels PASS as E9, C9;
                                                                                               measures failed, stopped
S2         make signoff, clean      944311f    +7.2       0        +2.8     0          0       all four configurations and
                                                                                               checks PASS, release PASS
T1         closing route threads    944311f    n/a        n/a      +5.8     0          0       same markers every pass,
                                                                                               closed cluster byte-identical
                                                                                               to S2
P1         engine spares on S2      5263ba1    +7.8       0        +2.9     0          0       PASS, +704 cells, 350 nets
                                                                                               rerouted
P2         cluster spares on S2     5263ba1    +27.5      0        +5.8     0          0       PASS, +352 cells, 104 nets
                                                                                               rerouted
F1         engine flush flag        0388bf5    +7.4       0        +3.4     0          0       FAIL: goals (1 cell removed,
                                                                                               368 nets rerouted); rest pass
F2         engine flush flag, held  bba0bac    +7.5       0        +3.3     0          0       PASS, 0 cells added or removed,
                                                                                               244 nets rerouted
F3         cluster flush flag       bba0bac    +27.5      0        +5.8     0          0       PASS, top unchanged, 0 nets
                                                                                               rerouted
K3         checks on 1.1 layouts    bba0bac    +21.3      0        +4.9     n/a        n/a     scan shift, flat timing and
                                                                                               measures pass with spares and
                                                                                               with the flush flag
F4         flag route loop, clean   bba0bac    n/a        n/a      n/a      0          n/a     converged in 9 attempts,
                                                                                               237 nets routed; not signed off
S3         make signoff 1.1, clean  1e9139c    +6.9       0        +2.9     0          0       all four release 1.1 layouts
                                                                                               and checks PASS, release PASS
S4         make signoff-1.1, clean  57bde6e    +6.9       0        +2.9     0          0       as run S3, 376 minutes,
                                                                                               own peak about 33 GB
G1         1.2 engine to global     47f7c8a    -3.0       -8.0     -2.9     0          n/a     gated RTL, 49,983 cells
           route, tree trials                                                                  synthesized, 704 spares
G2         1.2 engine routed,       39cd1ea    +7.6       0        +5.1     0          0       SIGNOFF PASS, logic power
           hold stage, signed off                                                              11.681 mW (goal 14.833); scan
                                                                                               chains two apart; cluster on
                                                                                               its first views -82.2 ps,
                                                                                               +12.6 ps with spares joined
                                                                                               after the tree
G3         1.2 engine built again,  b26a633    +8.6       0        +4.6     0          0       SIGNOFF PASS, logic power
           signed off                                                                          11.696 mW; balanced chains,
                                                                                               scan shift pass; no hold
                                                                                               stage after the route
G4         1.2 cluster on G3's      94af904    -17.1      n/a      +18.0    0          1       routed clean; closing route
           views, closing route                                                                left one marker at a VSS via
                                                                                               stack; not closed
G5         1.2 cluster closing      dbcf503    n/a        n/a      n/a      0          1       same marker after every
           route, marker repair                                                                repair round in one session;
                                                                                               a new session sees the moved
                                                                                               cells; not closed
=========  =======================  =========  =========  =======  =======  =========  ======  =============================

Hold before the clock tree is an ideal-clock figure and says little. From
run E4 on, slack has propagated clocks, hold is the worse of SS and FF, and
the sign-off rows (E6, E7, C5) give the command's own figures with
extracted parasitics. C3 and C4 figures come from the flow's global-route
or placement parasitics. The C5 hold figure is the shift-mode removal at
SS; functional hold is -2.4 ps at FF. Runs C7 and C8 were judged by
sign-off with its layout, timing and power checks only (``--only``), the
RTL checks left out, and their hold figure is at FF. The flow files of runs
E4 to C5 are those committed in e08143e and 7ff611c; the runs were made
before those commits with the same files. The ECO rows (X) give the
global-route figures of the ECO's repair stage until the layout is routed
and extracted; X1 ran on the ECO stages as committed in 62d3c72 and
16f4d9c. Run C9 is the closing stage on the layout of run C8, routed again
in full, and its figures are sign-off's. The X hold figures are on frozen
scan nets that carry no global-route estimate. The S2 row gives the worst
of its four sign-off runs, both at the engine with the late change; its
cluster runs give +29.6 ps and +5.8 ps, as run C9. The S3 row gives the
worst of the four release 1.1 layouts: setup at the engine with the flush
flag and hold at the engine with spares, and the S4 row the same layouts
built again within the memory plan. The G1 row gives release 1.2's
engine at global route with its tree of plan T12, propagated clocks and
hold at FF, and the G2 row the same engine routed, in its sign-off run's
figures (hold at FF); its cluster figures are the closing stage's setup
at SS on the engine's first views, before and after the top's spare flops
joined their leaves after the tree. The G3 row gives release 1.2's engine
as the committed flow builds it, in its sign-off run's figures, and the
G4 row the cluster on its views after the detailed route (flow's
parasitics, hold at SS), with the marker of its closing route. The G5
row is the closing route of run G4's layout again, with its repair rounds,
and has no timing of its own.

2. Pictures and Excerpts
========================

The placed layouts of run E3 and C2 are ``images/engine_placed.png`` and
``images/cluster_placed.png``, written by ``make pictures``. The routed
layouts are ``images/engine_routed.png`` (see the engine's records) and
``images/cluster_routed.png`` (run C9), and ``images/cluster_small.png`` is
the latter at half size. Runs S2 and S3 wrote both routed pictures again
from their own databases, and they came out equal to the committed files
byte for byte. Report excerpts of the same runs are in ``excerpts/``, those
of runs C8 and C9 as ``excerpts/cluster_c8_*`` and
``excerpts/cluster_c9_*``, those of run S2 in
``excerpts/s2_make_signoff.rpt``, and those of run S3 in
``excerpts/s3_make_signoff.rpt``, and those of run S4 in
``excerpts/s4_make_signoff.rpt``. The pictures ``images/engine_1.1_islands.png``
and ``images/cluster_1.1_islands.png`` show release 1.1's spare islands
(``make pictures-1.1``), and ``excerpts/power_breakdown_s4.rpt`` and
``excerpts/power_breakdown_cluster_s3.rpt`` are the power breakdowns of
release 1.1's engine and cluster with the flush flag, and
``excerpts/power_breakdown_g2.rpt`` and
``excerpts/power_breakdown_g2_routed.rpt`` those of release 1.2's routed
engine with and without its hold stage (run G2), and
``excerpts/power_breakdown_g3.rpt`` that of run G3, whose spare islands
``images/engine_1.2_islands.png`` shows.
