.. ============================================================================
.. integration.rst : what the chip provides to and expects of the cluster
.. ============================================================================

================================
SpGEMM Cluster Integration Notes
================================

1. Design
=========

The cluster ``spgemm_cluster`` is a hard block that the chip places 32 times
between the fabric routers above and below it. Its outline is frozen at
253.584 x 352.080 um, tall along its central spine (SpGEMM Cluster
Specification, section 7.6). It holds four hardened engines
``spgemm_engine`` of 114.804 x 160.920 um, two in R0 on the west side and two
mirrored (MY) on the east side. Signals are routed up to M7, the cluster's
power grid is on M7, M8 and M9, and its supply pins are its M9 straps.
Ingress, AXI4-Lite, clock, resets and test controls enter on the north edge,
and egress and the scan outputs leave on the south edge, at the spine.
Ports and registers are specified in the SpGEMM Cluster Interface
Specification.

Unless named otherwise, figures below come from the hand-off views that
``make handoff`` wrote in run S2, one ``make signoff`` from a clean checkout
of commit 944311f, from the engine and the cluster with the late change,
with the netlists and parasitics of their sign-off runs. Figures that rest on the
typical-only SRAM views are marked as estimates.

2. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff/``. It reads
the ECO databases of both levels and the netlists and parasitics that their
sign-off runs wrote and judged. The database and run folders are make
variables (``HANDOFF_ENGINE_DB``, ``HANDOFF_CLUSTER_DB``,
``HANDOFF_ENGINE_RUN``, ``HANDOFF_CLUSTER_RUN``), and ``MANIFEST`` names the
inputs and the checksum of every file.

=============================================  ====================================================
File                                           Contents
=============================================  ====================================================
``engine/spgemm_engine.gds``                   Engine layout, as streamed by its flow
``engine/spgemm_engine.lef``                   Outline, signal pins on M4 and M6, supply pins on
                                               M6, obstructions on M1 to M6
``engine/spgemm_engine_{SS,TT,FF}.lib``        Timing view of each corner, written in a session
                                               of its own on the corner's sign-off SPEF by the
                                               script that writes the cluster flow's views
``engine/spgemm_engine.v``, ``.pg.v``          Netlist that sign-off judged, without and with
                                               supply connections
``engine/spgemm_engine_{SS,TT,FF}.spef``       Sign-off parasitics of each corner
``engine/spgemm_engine.{func,shift}.sdc``      Constraints of each mode, resolved
``cluster/spgemm_cluster.gds``                 Cluster layout with the four engines in place
``cluster/spgemm_cluster.lef``                 Outline, signal pins on M5 and M7, supply pins on
                                               M9, obstructions on M1 to M9
``cluster/spgemm_cluster_{SS,TT,FF}.lib``      Timing view of each corner in functional mode, on
                                               the engine's view of the same corner, with every
                                               arc against ``clk``
``cluster/spgemm_cluster.v``, ``.pg.v``        Netlist of the top, with the engines as instances
``cluster/spgemm_cluster_{SS,TT,FF}.spef``     Sign-off parasitics of the top's own nets
``cluster/spgemm_cluster.{func,shift}.sdc``    Constraints of each mode, resolved
``flat/spgemm_cluster_flat.v``                 Engine and cluster netlists in one file
``flat/read_flat.tcl``                         Reads the cluster SPEF and the engine SPEF once for
                                               each engine instance, at one corner
``flat/spgemm_cluster_flat.odb``, ``.def``     Flat database of the cluster: the top's cells and
                                               wires and each engine's cells, wires and grid moved
                                               into place, the engines' pins left as shapes
=============================================  ====================================================

The flat timing view of the cluster is the flat netlist with its set of
SPEF files, one for the top and one for each engine instance, as the
project's flat timing reads them. The netlist with ``read_flat.tcl`` was
linked in sta at each corner, with all four engines linked to the engine
netlist, every loaded driver annotated and every register clocked.

The flat database is written by ``flow/handoff/flat_db.py`` from the two
ECO databases. Each engine net takes the name of its instance as a prefix
(``u_engine2/clk_regs``), except that a net on an engine pin joins the top's
net on that pin and the supplies join ``VDD`` and ``VSS``. The engines'
non-default clock rules are not carried over, since their widths are the
defaults. The flat DEF was streamed to GDS with the cell libraries and
compared with the hand-off cluster GDS, which holds the engines' GDS in
place (``make handoff-flat-check``). Every drawn layer matched, and every
pin shape of the flat layout is a pin of the cluster. The 2,420 pin shapes
of the four engines are no pins in the flat layout, because their nets run
through them. The same comparison with the GDS of the cluster before the
late change failed on 21 layers, as it must.

The project's constraints take their port references from a helper of the
sign-off installation. The hand-off SDC is written out of a timing session
that read the project's SDC on the hand-off netlist and SS parasitics with
the clock tree built, so that it stands alone. Every port delay then names
its clock and a reference pin, the register whose clock arrival is nearest
the mean of its clock at SS. Each hand-off SDC was read in a fresh OpenROAD
session with the hand-off netlist and the SPEF of each corner, and the check
fails on any warning or error, on a loaded net without parasitics, or on any
item of ``check_setup`` that the project's own SDC does not leave on the
same netlist. The two reset inputs, which carry a ``set_max_delay`` bound
instead of an input delay, are the only items in functional mode. It failed,
as it must, on a copy of the cluster's functional SDC with the port
``in_last`` renamed, and on one with the delays of ``in_last`` and
``out_ready`` removed (make handoff-check-bad).

The slack read in these checks is given below. At the cluster every row
equals that of the sign-off run. At the engine the functional hold at FF
reads +1.4 ps against +2.8 ps in the sign-off run, and the other rows
agree. The hand-off SDC names reference pins picked at SS (section 10), and
this difference was not traced further. Every figure rests on the
typical-only SRAM views and is an estimate.

========  =====  ======  ==========  =========
Level     Mode   Corner  Setup (ps)  Hold (ps)
========  =====  ======  ==========  =========
Engine    func   SS      7.2         17.9
Engine    func   TT      74.1        10.9
Engine    func   FF      108.2       1.4
Engine    shift  SS      5,757.2     17.9
Engine    shift  TT      5,824.1     10.9
Engine    shift  FF      5,858.2     5.0
Cluster   func   SS      29.6        26.1
Cluster   func   TT      159.4       15.3
Cluster   func   FF      224.6       5.8
Cluster   shift  SS      5,424.0     26.1
Cluster   shift  TT      5,572.3     15.3
Cluster   shift  FF      5,652.2     5.8
========  =====  ======  ==========  =========

OpenSTA passes no rising edge through an ICG whose SE or ENA input is held
at 1. In shift mode every clock gate is so held, so an OpenSTA session must
hold each gate's SE pin at 0 and leave its ENA pin free before it reads the
shift SDC, as the project's flat timing and the hand-off check do. Otherwise
the registers behind the gates are left unclocked. These settings are the
timer's and are not in the SDC, and the check excuses the timer's warnings
about them and the freed ENA pins, which are no longer timed.

3. Outline and Pins
===================

The cluster's outline and the engines' places in it are given below, with
the origin at the cluster's south-west corner (Specification, section 7.6).

=============  ===================  ===========  ========================
Item           Size (um)            Orientation  Lower-left corner (um)
=============  ===================  ===========  ========================
Cluster        253.584 x 352.080    R0           (0.000, 0.000)
``u_engine0``  114.804 x 160.920    R0           (0.000, 178.944)
``u_engine1``  114.804 x 160.920    R0           (0.000, 12.096)
``u_engine2``  114.804 x 160.920    MY           (138.780, 178.944)
``u_engine3``  114.804 x 160.920    MY           (138.780, 12.096)
=============  ===================  ===========  ========================

The position and layer of each of the 676 signal pins is listed in
``doc/cluster_pins.csv``, which ``make doc/cluster_pins.csv`` writes from
the cluster's final database with the script that writes the engine's table.
The table was first written from the cluster of run C5 and came out the same
from both cluster databases of run S2, with and without the late change. The pin groups are summarized below. Pins alternate between the two layers.

====================================  =====  ======  ====  ======================
Group                                 Side   Layers  Pins  x range (um)
====================================  =====  ======  ====  ======================
``s_axi_*``                           North  M5, M7  112   102.876 to 116.304
``scan_en``, ``test_mode``            North  M5, M7  2     116.412 to 116.496
``scan_in[19:0]``                     North  M5, M7  20    116.652 to 118.928
``clk``                               North  M5      1     119.052
``axi_phase``, ``rst_n``,             North  M5, M7  3     119.184 to 119.440
``axi_rst_n``
``in_*``                              North  M5, M7  259   119.532 to 150.732
``out_*``                             South  M5, M7  259   102.876 to 147.276
``scan_out[19:0]``                    South  M5, M7  20    147.408 to 150.684
Total                                                676
====================================  =====  ======  ====  ======================

The north pins stand at the top edge (y = 352.016 um on M7 and 352.032 um on
M5), and the south pins at the bottom edge. They are centred on the spine,
which runs from x = 114.804 to 138.780 um, and the AXI and egress groups
reach about 12 um west of it, over the engines' spine-side edges. The
specification freezes the outlines, the engine positions and the engine
pins, but not the cluster's own pin positions, so a later database can move
them. The table is then written again and the chip must take the new one.

4. Clocking
===========

4.1 Clock entry and insertion
-----------------------------

``clk`` enters on the north edge at x = 119.052 um on M5 and runs down the
spine to the top's registers and the engines' ``clk`` pins. The chip must
drive it from the same balanced tree as the fabric routers' clocks, so that
the fabric's registers see the mean arrival at the cluster's registers. The
cluster's port budgets count from that mean, and the hand-off SDC names a
register at it as the reference pin. The ``clk`` pin presents 6.3 fF at SS.

The insertion from the ``clk`` pin to the registers at each corner is given
below, from the flat view with an ideal edge at the pin and without derates.
The engine rows are estimates, because each engine's tree drives its SRAMs'
clock pins, whose views are typical only.

========================  =====================  =====================  =====================
Registers                 SS (ps)                TT (ps)                FF (ps)
                          min / mean / max       min / mean / max       min / mean / max
========================  =====================  =====================  =====================
Top on ``clk`` (4,151)    431.7 / 478.7 / 513.7  324.7 / 357.3 / 391.7  265.1 / 288.2 / 324.6
Top on ``axi_clk`` (133)  473.8 / 475.9 / 498.2  353.1 / 355.0 / 371.3  284.9 / 286.7 / 299.9
``u_engine0`` (9,281)     464.3 / 499.7 / 541.1  352.8 / 381.5 / 408.1  290.3 / 315.2 / 337.1
``u_engine1`` (9,281)     479.8 / 515.3 / 556.6  364.6 / 393.3 / 419.9  299.9 / 324.7 / 346.5
``u_engine2`` (9,281)     481.6 / 517.1 / 558.4  365.1 / 393.9 / 420.5  300.0 / 324.8 / 346.6
``u_engine3`` (9,281)     479.9 / 515.4 / 556.7  364.6 / 393.3 / 420.0  299.9 / 324.7 / 346.6
========================  =====================  =====================  =====================

The engines' registers are clocked 21.0 to 38.4 ps after the top's mean at
SS, 24.2 to 36.6 ps at TT and 27.0 to 36.6 ps at FF, ``u_engine0`` earliest,
an estimate. With this lag, flat timing across the four engines and the top
passes at SS, TT and FF in both modes (run S2, make check-flat).

4.2 AXI clock phase
-------------------

``axi_clk`` is made inside the cluster from ``clk`` and the ``axi_phase``
input, by the rule of the Interface Specification, section 3.2. The chip's
clock controller drives ``axi_phase`` from a flop on ``clk``, high at every
``clk`` edge that is a rising edge of the fabric's 400 MHz clock and low at
the edge between. The edges then run as in the example below, in which the
fabric's rising edges fall on the even ``clk`` edges.

==========  =====================  =====================  ===================
``clk``     ``axi_phase`` after    Registered phase       ``axi_clk`` at
edge        the edge               after the edge         the edge
==========  =====================  =====================  ===================
0           1                      0                      Rising edge
1           0                      1                      None
2           1                      0                      Rising edge
3           0                      1                      None
4           1                      0                      Rising edge
==========  =====================  =====================  ===================

The registered phase is 1 in the cycle before each even edge, and the clock
gate passes that edge, so a rising edge of ``axi_clk`` comes two ``clk``
edges after the edge that drove ``axi_phase`` high. The phase flop has no
reset, and the chip keeps driving ``axi_phase`` through both resets, so
``axi_clk`` keeps running. ``axi_phase`` has the budget of the
Specification, section 9.4, against ``clk``. In shift mode ``test_mode``
holds the divider's gate open and ``axi_phase`` is ignored.

5. Port Budgets
===============

5.1 Cluster ports
-----------------

The budgets of the cluster's ports are those of the Specification, section
9.4, and the hand-off SDC carries them. The outside share is the fabric's. It
counts from the mean clock arrival at the cluster's registers, and for the
AXI ports from the mean arrival at the ``axi_clk`` registers. Each input
must be driven no weaker than ``BUFx2_ASAP7_75t_L``, and each output loaded
with at most 10 fF. The fabric routers sit next to the north and south
edges, so their wires to the cluster's pins are short.

A Liberty view holds no generated clock, so in the cluster's view the AXI
ports take their arcs from ``clk`` through the divider's gate. Timing at the
chip against that view must give the AXI paths the 2.5 ns period of
``axi_clk`` on the edges that ``axi_phase`` selects, as the hand-off SDC
declares it.

Every stream input is registered at the cluster's edge and every stream
output comes from a flop there, with the handshake outputs gated only by the
reset. ``in_ready`` is the one output whose flop is fed by a decision on the
ingress port (Specification, section 5.1). That path uses most of the inside
share of the ingress budget, so the fabric must keep to its outside share.

In functional mode the resets ``rst_n`` and ``axi_rst_n`` carry no input
delay. Their paths to the reset synchronizers are bounded to 625 ps from the
pin, with no hold check, because they assert asynchronously and are released
through the synchronizers. In shift mode both are held high.

5.2 Engine ports
----------------

The engine's port budgets bind inside the cluster, between the spine's
registers and the engines' pin registers. They are those of the
Specification, section 9.5, and are the same in both orientations, because
the pins face the spine in both, keep their order along the edge, and the
spine's registers sit beside them. Flat timing of run E8 found mirroring to
move the clock offsets between the two sides of a port by at most 5.4 ps, so
one window serves all four engines. The budgets count from the mean clock
arrival at the engine's registers, and the minimum is the earliest time
against that mean at which an input may change or an output must be stable.

===========================================  ===========  =====  =======  ======  =======
Ports                                        Orientation  Mode   Outside  Inside  Minimum
                                                                 (ps)     (ps)    (ps)
===========================================  ===========  =====  =======  ======  =======
``wr_*``, ``res_credit``, ``rst_n``,         R0 and MY    func   1,000    250     -5
``scan_in``
``res_valid``, ``res_last``, ``res_data``,   R0 and MY    func   1,000    250     0
``status``, ``scan_out``
Every port                                   R0 and MY    shift  4,000    6,000   0
===========================================  ===========  =====  =======  ======  =======

6. Resets
=========

``rst_n`` and ``axi_rst_n`` are active low and assert asynchronously. Each
is released through a two-flop synchronizer of its own clock, so the chip
may release them at any time and in either order. Their effects are given
in the Interface Specification, section 3.3. The chip must observe the
following.

==========================  ===========================================================
Item                        Requirement
==========================  ===========================================================
Length                      At least 8 ``clk`` cycles low for either reset (4 ``axi_clk``
                            cycles for ``axi_rst_n``), with ``clk`` and ``axi_phase``
                            running
Power-up                    Both asserted together for at least that length
Order of release            None. The engines leave reset at the fourth ``clk`` edge
                            after ``rst_n`` rises, and ``in_ready`` rises no earlier
Either reset alone          Allowed. The AXI port works during a core reset alone, and
                            the streams during an AXI reset alone
Handshake                   ``in_ready`` and the AXI ready outputs are 0 while the logic
                            behind them is in reset, so the fabric needs no reset
                            handshake of its own
Shift mode                  Both held high while the chains shift, because
                            ``test_mode`` bypasses the synchronizers
==========================  ===========================================================

7. Test
=======

The cluster has 20 scan chains, shifted at 100 MHz with 4.0 ns of the 10 ns
period for the tester at every port. Every flop but the reset synchronizers'
is a scan flop ``SDFHx1_ASAP7_75t_L``, which has only an inverting output,
so a chain of N flops inverts its data N times. The chains are listed below.
The lengths come from the shift simulations of the engine and the cluster
with the late change (run S2, make check-scan). The change added
nine flops to the engine's chains, which held 2,318 flops each before it.

==========================  =====================  ==============================
Chains                      Owner                  Flops
==========================  =====================  ==============================
0, 1, 2, 3                  Top                    1,339, 1,339, 1,338 and 131
``4 + 4e`` to ``7 + 4e``    Engine ``e`` (0 to 3)  2,321, 2,320, 2,320 and 2,320
==========================  =====================  ==============================

The test inputs take the values below in each mode. The specification
defines only these two modes, and no capture setting was timed.

==============  ===========  =======  ================================================
Mode            ``scan_en``  ``test   Effect
                             _mode``
==============  ===========  =======  ================================================
``func``        0            0        Functional operation at 800 MHz
``shift``       1            1        Every flop takes its scan input, every clock gate
                                      is open, ``axi_clk`` follows ``clk``, and both
                                      reset synchronizers are bypassed
==============  ===========  =======  ================================================

8. Power
========

The cluster's supply pins are VDD and VSS on its M9 straps. Inside, the M7
straps join each engine's M6 supply pins, and the engines hold their own
grids down to their cells and SRAMs. The static drop limit of 3% per rail is
shared as below (Specification, section 8.2). Both levels are within their
shares.

=======  ======  ========  ==============================  ===========================
Level    Share   At 0.7 V  Measured                        Run
=======  ======  ========  ==============================  ===========================
Engine   0.75%   5.25 mV   0.41% VDD, 0.56% VSS            S2, estimates
Cluster  2.25%   15.75 mV  1.59% VDD, 1.57% VSS            S2, estimate
=======  ======  ========  ==============================  ===========================

The cluster draws 245.7 mW at TT, of which 242.8 mW are the four engines at
60.7 mW each, as the cluster's sign-off configuration gives them, against
59.5 mW in the engine's own power run (run S2). Both rest on the
typical-only SRAM views and are estimates.

The drop figures assume the chip's bumps below, each a feed point of the
cluster's grid. This is an assumption about the chip, and the cluster's drop
holds only if the chip provides it. The drop in the bumps and the package is
left to the chip.

* VDD bumps on a 50 um grid, and VSS bumps on the same grid offset by 25 um
  along both axes.
* 35 bumps a rail over the cluster, each with its 16 um pad wholly on the die.
* Each pad joined to the M9 straps of its rail beneath it, which the analysis
  takes as three feed points on each strap
  under the pad.

9. What the Chip Must Provide
=============================

The chip's obligations are summarized below.

====================  =========================================================
Item                  Requirement
====================  =========================================================
Core clock            ``clk`` at 800 MHz from the fabric's balanced tree,
                      balanced against the cluster's insertion (section 4.1),
                      and 100 MHz from the tester in shift mode
AXI phase             ``axi_phase`` from the clock controller, aligned to the
                      fabric's 400 MHz clock (section 4.2)
Resets                As in section 6
Test controls         ``scan_en`` and ``test_mode`` at 0 in functional
                      operation and 1 during shift, with 20 chains
Port timing           Fabric within the outside share of each port budget,
                      drivers and loads as in section 5.1
Power                 Bumps as in section 8
Routing               No chip wiring over the cluster on M1 to M9 other than
                      the bump connections
====================  =========================================================

10. Not Checked
===============

Both levels, with and without the late change, pass whole sign-off runs and
the sign-off command's release runs in run S2. The following were not
checked.

* The kit's DRC deck ran on the windows that the sign-off command draws, 41
  of the engine's 204 and 188 of the cluster's 936, and not on the rest.
* The cluster's timing view is of functional mode only. Shift-mode timing at
  the chip needs the flat view and the shift SDC.
* The hand-off SDC was read in OpenROAD only. Its reference pins are taken
  at SS, and the check reports how far they stand from the mean at TT and FF.
* No chip-level LVS or DRC was run with the hand-off views. Each level's LVS
  and DRC are those of its sign-off run.
* The cluster's pin positions are not frozen (section 3).
* The cluster's outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied
  low and have no arc in its timing view, so timing at the chip sees them as
  unclocked.
* Every SRAM timing and power figure rests on typical-only views.
