.. ============================================================================
.. K2_own_measures.rst : trials of the flat timing and measure checks
.. ============================================================================

==========================================
K2. Flat Timing and Measure Checks (Trial)
==========================================

Two checks were added for targets that the sign-off command does not judge.
``make check-flat`` (``scripts/flat_timing.tcl``) times the cluster flat in
``sta``, with the four engines linked to the engine's own netlist and each
copy annotated from the engine's SPEF under its instance path. It runs one
session for each mode (``func``, ``shift``) and corner (setup and hold at SS,
hold at FF) with the top's SDC, and fails on negative slack, a missing file,
a cell without a timing view, an SDC pattern that matches nothing, a register
that sees no clock edge, more than ten loaded drivers without parasitics, or
a result it cannot read. ``make check-measures`` (``scripts/measures.py``
with ``scripts/measures.tcl``) reads each level's database and judges the
utilization, the SLVT share of cells, the clock skew and insertion delay at
the flops, the clock spread at the engine's port registers, and the IR drop
of both levels against the 3% budget and each level's share.

Sign-off's final netlist and SPEF of the engine appeared only at the end of
these trials, and the cluster had not been routed. Every flat figure below
therefore rests at least in part on stand-ins and says nothing about
sign-off. The stand-ins were written from the flow's
databases by a scratch script (not committed), one session a level: the
database was read, a trial clock tree was built where the database had none,
``write_verilog`` gave ``layout/final.v``, and ``estimate_parasitics
-placement -spef_file`` gave ``parasitics/SS.spef``, which also served as
``FF.spef``. For set C the routed engine was extracted with OpenROAD's
``extract_parasitics`` and the platform's RC rules, one SPEF for both
corners. The three sets are listed below.

======  ========================================  ======================================
Set     Engine                                    Cluster
======  ========================================  ======================================
A       ``placed.odb`` with a trial tree          ``placed.odb`` with a trial tree,
                                                  on the views of the placed engine
B       ``cts.odb`` of the engine flow            ``cts.odb`` of the cluster flow, on
                                                  the same views
C       ``routed.odb``, extracted                 as in set B
D       sign-off's ``layout/final.v`` and         as in set B
        ``parasitics/SS.spef`` and ``FF.spef``
======  ========================================  ======================================

1. Flat Timing
==============

A session took about 2 minutes on one core (2 min 8 s and 2.8 GB for set B
at FF). Every set fails on slack. Sets C and D, with the engine's extracted SPEF
read under each instance path, left no loaded driver unannotated, and gave
the same figures to 0.1 ps in all four sessions. They read as below.

::

    clock arrival   top          4151 flops  min  615.1  mean  684.3  max  756.5 ps
    clock arrival   u_engine0    9272 flops  min  502.2  mean  525.1  max  575.8 ps, -159.3 ps from the top's mean
    clock arrival   u_engine2    9272 flops  min  495.5  mean  518.4  max  569.2 ps, -165.9 ps from the top's mean
    setup  func  SS  WNS    -73.9 ps  TNS    -6640.9 ps  210 failing endpoints
    hold   func  SS  WNS   -103.0 ps  TNS    -1625.5 ps  171 failing endpoints
      hold    -103.0  u_engine2 -> top       u_engine2/status[5]$_SDFF_PN0_/QN -> u_spine2.status[5]$_SDFF_PN0_/D
    hold   func  FF  WNS    -53.7 ps  TNS    -3530.0 ps  854 failing endpoints

The worst path of each kind in set D is listed below, with the engine's own
sign-off run beside it (``build/signoff/spgemm_engine/report.json``, SIGNOFF
FAIL on IR and other checks, slack passing).

======================  ==========  ==========  ==========
Kind                    Setup SS    Hold SS     Hold FF
======================  ==========  ==========  ==========
Inside the top          -73.9       +15.7       +2.6
Top to an engine        -70.5       not listed  not listed
Engine to the top       not listed  -103.0      -53.7
Inside an engine        +19.7       +16.1       -0.9
Engine alone, sign-off  +16.9       +16.1       +0.4
======================  ==========  ==========  ==========

"Not listed" means that no path of that kind was among the 2,000 worst
endpoints of each path group. The worst path from the top into an engine
starts at a ``scan_in`` port, which is counted on the top's side. The
engine's own worst setup path starts at its ``wr_data`` port, which is a
crossing in the flat run. Its worst hold path at SS is the same path with
the same slack flat. In shift mode set D reads hold -116.4 ps at SS and -75.4 ps at FF, both on ``rst_n``
into the core reset synchronizer, which test mode bypasses, and then on the
same paths from the engines into the spine as in functional mode.

The engines' flops are clocked 138 to 166 ps before the top's at SS, and 65
to 74 ps at FF. The cluster's tree was built on engine views written from
the placed engine with a trial tree. The same trial tree, built here on the
placed engine, gave a mean insertion of 435 ps, against 278 ps for the
routed engine's own tree. The paths from the engines' status and result
registers into the spine therefore miss hold, and the scan inputs that feed
an engine's first flop miss setup. The views must be written again from the
engine's final database before the cluster's tree is built. Inside the engines, hold at FF reads -0.9 ps in
``u_engine0`` and ``u_engine2`` and +1.6 ps in the other two copies, with the
one extraction at both corners, so the copies differ by the clock that each
receives.

The trials on bad inputs are listed below. Each failed as intended.

===============================  ==========================================================================
Bad input                        Output
===============================  ==========================================================================
Corner TT                        ``FAIL func TT: corner TT is neither SS nor FF``
Missing engine SPEF              ``FAIL func SS: missing build/checks/flat_trial/spgemm_engine/``
                                 ``parasitics/SS_missing.spef``
Half the engine's SPEF nets      ``FAIL func SS: 116605 loaded drivers lack parasitics, first:``
                                 ``u_engine0/_053258_/Y ...``
Engine's AO21x1 renamed          ``FAIL func SS: instances of cells without a timing view:``
                                 ``AO21x1_ASAP7_75t_Q 17024``
Cluster's divider gate renamed   ``FAIL func SS: read_sdc constraints/spgemm_cluster.func.sdc:``
                                 ``Error 374: spgemm_cluster.func.sdc line 21, empty ports/pins/nets``
                                 ``argument.``
Set B written with ideal clocks  ``FAIL func SS: 4874 loaded drivers lack parasitics, first: clk``
                                 ``clkbuf_0_axi_clk/Y clkbuf_0_clk/Y ...``
Set A as it is                   ``FAIL func SS: setup WNS -25.8 ps, TNS -567.3 ps``
Set C as it is                   ``FAIL func SS: hold WNS -103.0 ps, TNS -1625.5 ps``
===============================  ==========================================================================

The trials found six faults in the first version of the check, which are
mended.

* The linker only warns where a cell has no timing view, and makes the cell
  a black box. With a renamed AO21x1, the first version reported the same
  slack as with the true netlist. Every leaf instance is now matched against
  the Liberty cells read.
* In shift mode OpenSTA passes no rising edge through an ICG whose SE or ENA
  is held at 1. Timed alone in shift mode, the engine of set A had 3,248 of
  its 9,280 register clock pins without a clock edge, and the top 3,505 of
  its 4,155, so their hold checks were silently left out. The script now holds the gates' SE pins at 0, leaves ENA
  free and disables its gating check in shift mode, and fails if any register
  clock pin sees no edge.
* The SDC's ``at_mean_arrival`` takes every register of the session, which
  in a flat session are mostly the engines'. In the first stand-ins of set B
  the reference fell inside ``u_engine0``, about 190 ps before the top's
  mean, and an output path failed by 160 ps for that reason alone. The engines' registers are now
  kept from the helper while the SDC is read, so port delays count from the
  top's own registers as in the top's sign-off.
* The annotation report lists the bare loads of a partly annotated driver
  two spaces in, which the first parser took for drivers.
* The worst paths were listed by path group, not by slack, so the list
  began with the reset bounds at +609 ps while setup failed at -25.8 ps.
* In the make target a SPEF path with text after the corner's ``%`` lost
  the corner, because the shell read the text as part of the variable's
  name.

Drivers without a load (dummy loads of the tree, unused SRAM outputs and
unread ports, 5,142 in set A) have no net to extract and are not counted.

2. Measures
===========

The figures of each level are listed below. The routed engine was read with
its extracted SPEF, the other databases with placement parasitics, and the
placed ones with a trial tree built in the session. The engine's
``final.odb`` read with sign-off's ``SS.spef`` gave the same figures as the
routed engine at the printed precision.

==================================  ============  ==========  ===========  ============  =========
Measure                             Engine        Engine CTS  Engine       Cluster       Limit
                                    placed                    routed       placed
==================================  ============  ==========  ===========  ============  =========
Cells, taps and macros over core    66.94%        69.46%      69.71%       85.84%        none
Cells over core less macros         56.53%        59.80%      60.12%       16.00%        65% (E),
                                                                                         60% (C)
SLVT share of cells                 8.77%         9.75%       9.69%        6.11%         35%
clk skew at the flops               131.8 ps      62.6 ps     73.7 ps      185.0 ps      62.5 ps
clk insertion at the flops, latest  475.7 ps      341.6 ps    328.9 ps     881.2 ps      300 (E),
                                                                                         450 (C)
clk insertion at the flops, mean    435.3 ps      301.7 ps    278.1 ps     813.1 ps      none
clk spread at the port registers    111.5 ps      18.4 ps     30.9 ps      not measured  60 ps
SRAM clock against the flop mean    -61.8 to      -14.9 to    -28.2 to     not measured  none
                                    -3.3 ps       +10.7 ps    -16.1 ps
==================================  ============  ==========  ===========  ============  =========

Skew is the spread of the late arrival of the rising edge over the flops.
The engine's sign-off run gives its own figures on the same layout, which
are defined otherwise: ``clock_skew_ns`` 0.0673, ``clock_latency_ns``
0.2603 and ``port_skew_ns`` 0.0193 (the largest offset of a port register
from the mean).
On the engine's CTS database OpenROAD's ``report_clock_latency`` gave the
same latest arrival (341.6 ps) and an earliest early arrival of 241.5 ps,
whose 100 ps of skew includes the 5% derates. The 65% and 60% ceilings are
those of the two flows' settings. The specification gives no figure for
skew, insertion or port spread, so the bounds in ``flow/checks.mk`` are
working values: 5% of the period for skew, about 300 ps of insertion for a
block of about 50,000 cells, and 60 ps of spread at the engine's port
registers, the window of 30 ps either side of the mean in which sign-off
holds them on ASAP7. The first bound on the spread was 30 ps, which is
twice as strict as that window. The routed engine misses the skew and
insertion bounds (73.7 and 328.9 ps), and its SRAMs are clocked up to 28 ps
before the flop mean, against the 20 ps of skew that the hold-cell estimate
of the specification (section 7.1) allows.

The trials on bad inputs are listed below.

===================================  ==============================================================
Bad input                            Output
===================================  ==============================================================
Engine ``scan.odb`` (no tree)        ``FAIL engine: the database has no clock tree, so skew and``
                                     ``insertion cannot be measured``
Missing database                     ``FAIL engine: missing database build/engine/final_missing.odb``
Missing SPEF                         ``FAIL engine: openroad exited with 1 before the end (Error:``
                                     ``measures.tcl, 155 missing parasitics ...)``
SLVT limit 5%                        ``FAIL SLVT share of cells 9.75 % at most 5``
Cell utilization limit 50%           ``FAIL utilization, cells over core-macros 59.80 % at most 50``
Total utilization limit 60%          ``FAIL utilization, cells+taps+macros 69.46 % at most 60.0``
Trial tree of the placed engine      ``FAIL clk spread at 532 port registers 111.50 ps at most 30``
                                     (with the first bound of 30 ps)
===================================  ==============================================================

The IR split reads ``ir_drop_pct`` from each level's ``report.json`` and the
shares from the locked limits files. It was tried on hand-written reports,
and then on the engine's sign-off report with a hand-written cluster report,
since the cluster had no sign-off run.

===================================  ==============================================================
Input                                Output
===================================  ==============================================================
Engine 0.41%, cluster 1.92%          ``PASS engine + cluster drop 2.33 % at most 3``
Cluster 2.70%                        ``FAIL cluster drop, its share 2.70 % at most 2.25``,
                                     ``FAIL engine + cluster drop 3.11 % at most 3``
Report without ``ir_drop_pct``       ``FAIL ir split: ... gives no ir_drop_pct figure (ir check pass)``
Shares halved                        ``FAIL engine drop, its share 0.41 % at most 0.375``
Missing report                       ``FAIL ir split: engine report ... cannot be read``
Engine's sign-off, cluster 1.92%     ``FAIL engine drop, its share 1.34 % at most 0.75``,
                                     ``FAIL engine + cluster drop 3.26 % at most 3``
===================================  ==============================================================

3. Not Run
==========

Neither check has passed on real inputs. The flat run has read sign-off's
netlist and SPEF of the engine, but only a stand-in of the cluster, and the
cluster's paths and corner names (SS and FF) are assumed to match the
engine's. The branch for a slack that cannot be read was not reached. The IR
split has read the engine's sign-off report but no cluster report, and the
engine's drop of 1.34% is over its 0.75% share. The cluster has not been
measured with a built tree. The flat run prints the clock arrival of each
level but judges no spread or offset between them. The skew, insertion and
port spread bounds are not in the specification, and the routed engine
misses the first two.
