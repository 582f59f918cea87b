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

Two releases are described. Release 1.0 is the cluster with the late change
of the Specification, section 14, as run S2 built and signed it off.
Release 1.1 keeps every placed cell, the outline and the pins of release
1.0, adds spare cells at both levels (section 9), and builds from them the
flush flag of the Specification, section 15, in the metal and via layers
alone (section 10). The flag is engine status bit 7, read as
``ENGINE_STATUS`` bit 8e+7 (Interface Specification, section 12). Every other
port behaves as in release 1.0.

Unless named otherwise, figures below are those of release 1.0, from the
hand-off views that ``make handoff`` wrote in run S2, one ``make signoff``
from a clean checkout of commit 944311f, from the engine and the cluster
with the late change, with the netlists and parasitics of their sign-off
runs. Release 1.1 was built, signed off and handed off by one ``make
signoff`` from a clean checkout of commit 1e9139c (run S3). Of its figures,
only the island places of section 9 and the flag's route of section 10 are
given here, and its sign-off figures are in the record of run S3. Figures
that rest on the typical-only SRAM views are marked as estimates.

2. Hand-off Views
=================

2.1 Files
---------

``make handoff`` writes the views of release 1.1 into ``build/handoff/``,
and ``make handoff-1.0`` writes those of release 1.0 into
``build/handoff_1.0/`` by the same rules. Each reads the final databases of
both levels of its release and the netlists and parasitics that their
sign-off runs wrote and judged. The make variables ``HANDOFF_ENGINE_DB``,
``HANDOFF_CLUSTER_DB``, ``HANDOFF_ENGINE_RUN`` and ``HANDOFF_CLUSTER_RUN``
override them, and ``MANIFEST`` names the release, the commit, the inputs
and the checksum of every file. Run S2 wrote release 1.0's views into
``build/handoff/`` from the same inputs, before the target chose between
releases, and without the shift-mode views of the cluster. Run S3 wrote
release 1.1's views with ``make handoff``, the shift-mode views included.

The inputs of each release are listed below. The sign-off runs' folders are
under ``build/signoff/``.

=======  ====================  ==========================  ===========================
Release  Target                Databases                   Sign-off runs
=======  ====================  ==========================  ===========================
1.0      ``make handoff-1.0``  ``build/eco/engine``,       ``spgemm_engine_eco``,
                               ``build/eco/cluster``       ``spgemm_cluster_eco``
1.1      ``make handoff``      ``build/flag/engine``,      ``spgemm_engine_flag``,
                               ``build/flag/cluster``      ``spgemm_cluster_flag``
=======  ====================  ==========================  ===========================

Both targets write the files below.

==================================================  ====================================================
File                                                Contents
==================================================  ====================================================
``engine/spgemm_engine.gds``                        Engine layout, as streamed by its flow
``engine/spgemm_engine.lef``                        Outline, signal pins on M4 and M6, supply pins on
                                                    M6, obstructions on M1 to M6
``engine/spgemm_engine_{SS,TT,FF}.lib``             Timing view of each corner, written in a session
                                                    of its own on the corner's sign-off SPEF by the
                                                    script that writes the cluster flow's views
``engine/spgemm_engine.v``, ``.pg.v``               Netlist that sign-off judged, without and with
                                                    supply connections
``engine/spgemm_engine_{SS,TT,FF}.spef``            Sign-off parasitics of each corner
``engine/spgemm_engine.{func,shift}.sdc``           Constraints of each mode, resolved
``cluster/spgemm_cluster.gds``                      Cluster layout with the four engines in place
``cluster/spgemm_cluster.lef``                      Outline, signal pins on M5 and M7, supply pins on
                                                    M9, obstructions on M1 to M9
``cluster/spgemm_cluster_{SS,TT,FF}.lib``           Timing view of each corner in functional mode, on
                                                    the engine's view of the same corner, with every
                                                    arc against ``clk`` (section 2.4)
``cluster/spgemm_cluster_shift_{SS,TT,FF}.lib``     Timing view of each corner in shift mode, written
                                                    in the same way (section 2.4)
``cluster/spgemm_cluster.v``, ``.pg.v``             Netlist of the top, with the engines as instances
``cluster/spgemm_cluster_{SS,TT,FF}.spef``          Sign-off parasitics of the top's own nets
``cluster/spgemm_cluster.{func,shift}.sdc``         Constraints of each mode, resolved
``flat/spgemm_cluster_flat.v``                      Engine and cluster netlists in one file
``flat/read_flat.tcl``                              Reads the cluster SPEF and the engine SPEF once for
                                                    each engine instance, at one corner
``flat/spgemm_cluster_flat.odb``, ``.def``          Flat database of the cluster: the top's cells and
                                                    wires and each engine's cells, wires and grid moved
                                                    into place, the engines' pins left as shapes
==================================================  ====================================================

2.2 Flat view
-------------

The flat timing view of the cluster is the flat netlist with its set of
SPEF files, one for the top and one for each engine instance, as the
project's flat timing reads them. The netlist with ``read_flat.tcl`` was
linked in sta at each corner, with all four engines linked to the engine
netlist, every loaded driver annotated and every register clocked.

The flat database is written by ``flow/handoff/flat_db.py`` from the two
final databases. Each engine net takes the name of its instance as a prefix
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

2.3 Constraints
---------------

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

The slack read in these checks for release 1.0 is given below. At the
cluster every row equals that of the sign-off run. At the engine the
functional hold at FF reads +1.4 ps against +2.8 ps in the sign-off run, and
the other rows agree. The hand-off SDC names reference pins picked at SS
(section 12), and this difference was not traced further. Every figure rests
on the typical-only SRAM views and is an estimate.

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

2.4 Cluster timing views
------------------------

The cluster has a timing view of each mode at each corner, for timing at the
chip with the cluster as one cell. Each view is written by OpenROAD's
``write_timing_model`` in a session of its own, on the engine's hand-off view
of the same corner and the cluster's sign-off SPEF of that corner, from a
view SDC that declares ``clk`` and holds the inputs that set the mode. No
driving cell, load, uncertainty, derate or port delay is set, because the
chip applies its own. ``axi_clk`` is declared in neither mode, so the AXI
ports take their arcs from ``clk`` (section 5.1). The held inputs have no
arc in the view of their mode, as listed below.

=====  ===============================================  =========================================
Mode   View SDC                                         Inputs held
=====  ===============================================  =========================================
func   ``flow/handoff/cluster_view.sdc``                ``test_mode`` at 0
shift  ``flow/handoff/cluster_view_shift.sdc``          ``scan_en``, ``test_mode``, ``rst_n`` and
                                                        ``axi_rst_n`` at 1
=====  ===============================================  =========================================

The functional view leaves ``scan_en`` free, so that the chains' arcs are
kept. The shift view holds the resets high, as the shift SDC does, because
with the synchronizers bypassed a free reset would reach the registers that
it resets. The stream and AXI inputs keep setup and hold arcs in the shift
view, since holding ``SE`` leaves the scan flop's check arcs on ``D`` that
carry no condition on it. These inputs carry no data while the chains
shift, and the chip may time them with the tester's budget. Before the shift view is written,
every clock gate of the top is opened as described in section 2.3.
Without this the gates pass no clock in the timer, and every port whose
registers sit behind a gate has no arc in the view.

Each view is read back in a fresh OpenROAD session (make handoff-check), and
the check fails on any of the following.

* A warning or an error while the Liberty is read.
* A library name other than ``spgemm_cluster_<corner>`` in functional mode
  or ``spgemm_cluster_shift_<corner>`` in shift mode, or a cell other than
  ``spgemm_cluster``.
* A signal pin of the hand-off LEF that the view lacks, a pin of the view
  that the LEF lacks, or a pin whose direction differs.
* An arc related to any pin but ``clk``, or a ``clk`` without its insertion.
* An input left free by the mode without a setup and a hold arc, or an
  output without a clock-to-output arc.
* An arc on a held input, on an input that the design does not read
  (``s_axi_awprot``, ``s_axi_arprot`` and bits 1:0 of ``s_axi_awaddr`` and
  ``s_axi_araddr``), or on one of the two outputs tied low (section 12).

In a trial on the inputs of run S2, the check failed, as it must, on a
shift view written from the functional view SDC, on one written with the
clock gates held, on the shift view read as the functional one, and on
copies of the shift view without the arcs of ``scan_out[0]`` or without the
pin ``scan_in[0]`` (make handoff-check-bad).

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
the final cluster database of the release that the hand-off reads, with the
script that writes the engine's table. The table was first written from the
cluster of run C5 and came out the same from both cluster databases of run
S2, with and without the late change. The pin groups are summarized below.
Pins alternate between the two layers.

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
reach about 12 um west of it, over the engines' spine-side edges.

From release 1.1 on, the cluster's own pins are frozen as well, at the
positions and layers of release 1.0 that ``doc/cluster_pins.csv`` lists,
because the cluster is placed 32 times and its pins meet the fabric routers
(Specification, section 7.6). Every later configuration of the cluster keeps
``pins`` and ``pin_order`` in its frozen list, so that the sign-off command
compares its pins with the layout it starts from. The layouts of release 1.1
start from release 1.0's, so the chip takes the same table for both
releases.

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
Order of release            None. ``in_ready`` rises at the fourth ``clk`` edge after
                            ``rst_n`` rises, once the engines are out of reset
                            (Interface Specification, section 3.3)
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

In release 1.1 the flush flag adds five scan flops to each engine, one for
each lane's flag and one for ``status[7]``, each joined in metal to the
engine's shortest chain (section 10). The top's chains do not change. The
spare flops that no fix uses are in no chain.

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

9. Spare Cells
==============

Release 1.1 holds spare cells at both levels, so that a later fix can be
made in the metal and via layers alone once the cluster's base layers are
committed (Specification, section 16). The spares stand in islands. Every
island at either level holds the cells below, all LVT, and two tie cells
for their inputs, 22 cells in all.

===========  =====  =============================================
Cell         Count  Use in a fix
===========  =====  =============================================
``SDFHx1``   2      New register, a scan flop of the design's kind
``INVx1``    3      Polarity of a scan flop's ``QN``
``NAND2x1``  2      General logic
``NOR2x1``   2      General logic
``AND3x1``   1      Enables and valid terms
``AND4x1``   2      Zero tests of registered fields
``AND5x1``   2      Zero tests of registered fields
``AO21x1``   1      AND-OR
``OA21x2``   1      OR-AND
``AO22x1``   1      2-input mux, with an inverter
``BUFx2``    2      Slew and hold repair
``BUFx4f``   1      A longer net or a higher fanout
``TIELOx1``  2      Ties of the island's inputs
===========  =====  =============================================

The islands of each level are placed as below. Each island's cells fill the
free sites nearest to its point, so that no cell of release 1.0 moves, and
an island whose point falls on a macro or its halo goes to the nearest row
outside it. The distance bound is the Specification's, from each register
of the level to the nearest spare of an island, Manhattan, and ``make
spare-check`` measures it on the database with spares.

==================  =======  ==============  =========================================  ============
Level               Islands  Spare cells     Places                                     Bound (um)
==================  =======  ==============  =========================================  ============
``spgemm_engine``   32       640 + 64 ties   Grid of four columns and eight rows over   30
                                             the core, at the centre of each cell of
                                             the grid
``spgemm_cluster``  16       320 + 32 ties   Eight along the spine's centre line        40
                                             between the engines, four in the north
                                             band and four in the south band, each
                                             region's islands spread over the span
                                             of its registers
==================  =======  ==============  =========================================  ============

Islands are named by place. In the engine, ``r<row>c<column>`` counts rows
from the south and columns from the west, in the engine's own coordinates,
so that the columns of ``u_engine2`` and ``u_engine3`` run from the east in
the cluster. In the top, ``spine0`` to ``spine7`` run from south to north,
and ``north0`` to ``north3`` and ``south0`` to ``south3`` from west to east. A
spare is named ``spare_<island>_<kind>_<index>`` (``spare_r3c1_and5_0``).

The islands as placed are given below as the box of each island's cells,
from ``doc/engine_spares.csv`` (run P1) and ``doc/cluster_spares.csv`` (run
P2). The spare check writes these tables from the databases with spares
(``make doc/engine_spares.csv`` and ``make doc/cluster_spares.csv``), with
the clock leaves of each island's flops. Six engine islands stand off their
grid points, moved off the SRAMs' halos (run P1). The engine's boxes are in
its own coordinates, with the origin at its south-west corner in R0, and the
engine positions of section 3 carry them into the cluster, mirrored for
``u_engine2`` and ``u_engine3``. The pictures
``runs/images/engine_1.1_islands.png`` and
``runs/images/cluster_1.1_islands.png`` show each level of release 1.1 with
its islands boxed, and the engine's with the nets that the flush flag
rerouted, written by ``make pictures-1.1`` from the databases that ``make
signoff-1.1`` builds.

==========  ===================  ===================
Island      x (um)               y (um)
==========  ===================  ===================
``r0c0``    12.312 to 20.898     7.290 to 12.690
``r0c1``    40.500 to 42.444     7.830 to 12.690
``r0c2``    69.552 to 73.764     8.640 to 11.880
``r0c3``    98.064 to 101.898    8.370 to 11.880
``r1c0``    13.068 to 16.362     30.240 to 31.320
``r1c1``    41.202 to 45.252     28.350 to 32.670
``r1c2``    69.822 to 73.224     28.890 to 32.130
``r1c3``    98.172 to 102.060    28.890 to 31.860
``r2c0``    11.502 to 17.820     29.430 to 31.320
``r2c1``    42.282 to 45.522     49.140 to 52.650
``r2c2``    70.362 to 73.440     48.600 to 52.110
``r2c3``    98.334 to 102.330    48.600 to 52.650
``r3c0``    34.938 to 41.472     66.150 to 73.170
``r3c1``    41.148 to 45.360     68.850 to 71.550
``r3c2``    69.714 to 73.278     68.310 to 72.360
``r3c3``    98.280 to 101.844    68.580 to 72.360
``r4c0``    34.938 to 39.204     88.830 to 96.660
``r4c1``    40.986 to 46.710     89.100 to 92.880
``r4c2``    70.092 to 73.224     88.560 to 93.420
``r4c3``    98.442 to 101.520    89.100 to 92.070
``r5c0``    12.960 to 16.416     129.600 to 131.490
``r5c1``    41.310 to 45.090     108.810 to 112.320
``r5c2``    69.768 to 73.710     108.540 to 112.590
``r5c3``    98.172 to 101.790    108.540 to 112.320
``r6c0``    12.204 to 17.118     129.600 to 132.840
``r6c1``    40.608 to 45.036     128.790 to 131.760
``r6c2``    68.796 to 74.034     128.250 to 132.300
``r6c3``    98.172 to 101.682    129.060 to 132.570
``r7c0``    13.608 to 16.524     148.500 to 151.740
``r7c1``    37.962 to 42.444     148.500 to 152.550
``r7c2``    69.876 to 73.710     149.040 to 152.010
``r7c3``    98.118 to 101.628    147.960 to 151.740
==========  ===================  ===================

The top's islands are given below, with the origin at the cluster's
south-west corner.

==========  ===================  ===================
Island      x (um)               y (um)
==========  ===================  ===================
``north0``  95.688 to 98.550     343.980 to 346.950
``north1``  112.482 to 115.560   343.980 to 346.950
``north2``  128.520 to 131.598   343.710 to 347.220
``north3``  150.930 to 156.654   341.010 to 346.140
``south0``  92.124 to 95.040     4.590 to 8.100
``south1``  112.104 to 115.668   5.130 to 7.560
``south2``  132.840 to 136.242   4.860 to 7.830
``south3``  153.414 to 157.464   4.320 to 8.100
``spine0``  124.416 to 128.574   30.780 to 34.830
``spine1``  125.604 to 128.142   72.630 to 74.790
``spine2``  125.010 to 128.358   113.670 to 116.370
``spine3``  125.766 to 127.872   154.440 to 156.600
``spine4``  125.604 to 127.818   206.010 to 208.440
``spine5``  125.604 to 127.710   263.520 to 265.950
``spine6``  124.902 to 128.898   277.290 to 279.180
``spine7``  125.496 to 128.196   317.520 to 321.030
==========  ===================  ===================

Every input of a spare, the flops' ``D``, ``SI`` and ``SE`` included, is
tied low through one of its island's two ``TIELOx1`` cells, and every output
is left open. Each spare flop's clock pin is on the nearest leaf net of the
clock tree, so that it is timed as a register with a constant input and a
fix needs no clock change. The spare flops are in no scan chain. Every
spare and tie is ``dont_touch``. The spare stage places the fill again
around the islands and routes only the tie nets and the clock leaves that
gained a flop.

10. Metal-only Changes
======================

A fix of a layout with spares is mapped onto free spares and routed in the
metal and via layers, so that the base layers, the placement and the fill
stay as released. A spare is free while every input other than a flop's
clock is on a tie net and no output drives a net. The flush flag of release
1.1 is the worked example. ``flow/flag/engine_map.tcl`` maps it onto the
engine with spares (make flag-engine), ``flow/flag/engine_route.py``
routes it, and the late change's finish step completes it. A fix is made in the steps below.

=========  =====================================================================
Step       Action
=========  =====================================================================
Gates      Each gate of the fix is a cell, an output net and its inputs, an input
           being a net of the layout or the output of an earlier gate. It takes
           the free spare of its cell nearest to the mean place of its inputs'
           drivers, so that the logic grows out from the registers it reads.
           Each flop is an ``SDFHx1`` with ``QN`` only, so a register is read
           inverted from its ``QN`` net.
Inputs     The spare's ``dont_touch`` mark is cleared. Each input pin leaves its
           island's tie net and joins its signal net, and the output pin drives
           a new net. A tie cell left without a load (the one that held
           ``status[7]`` low) takes one input of the nearest free spare gate,
           which stays free, so that no cell of the layout loses its last load.
Registers  A new register takes the free spare flop nearest to the gate that
           drives its ``D`` (for ``status[7]``, to the port buffer that it
           feeds), and ``D`` leaves the tie in the same way. Its clock is
           already on a leaf.
Scan       Each new register joins the engine's chain that is shortest at that
           moment, after that chain's register nearest to it. Its ``SI`` takes
           the link that led to the next stage, the next stage's ``SI`` takes
           its ``QN`` net, and its ``SE`` leaves the tie for the nearest net of
           ``scan_en``'s buffer tree. On the port's own net the new stubs raised
           its slew at SS to 380 ps against 320 ps (run F1).
Route      Only the changed nets lose their wires: the new nets and those that
           gain or lose a pin, the tie nets, the chain links and ``scan_en``
           among them. The global route is run again to give the detailed
           router its guides. For the detailed route
           (``flow/flag/engine_route.py``) every other net is held: its wire is
           set aside and its shapes, segments, vias and patches, stand as
           special wiring, which the router never moves. After the route each
           held net gets its own wire back. A router marker against a held
           wire names that net, which is then routed too in a new attempt.
           The router does not hold its corner-to-corner rule against special
           wiring, so each clean attempt is checked with every net regular
           (``flow/flag/route_check.tcl``), each marker between a routed and a
           held net becomes a keep-out on the held net, and the nets that the
           check names are routed again from that attempt's database
           (``flow/flag/route_keepouts.py``) until none is named. The router
           moves neighbours of the nets it routes, whatever their wire type
           or ``dont_touch`` mark, and without the hold it rerouted 148 nets
           beside the flag's 220 (run F1); with it, 237 in 9 attempts in
           the release 1.1 build (run S3).
Judge      The change's own sign-off configuration holds the outline, the pins,
           their order, the placement and the base layers against the layout with
           spares, and bounds the cells added, removed and moved and the nets
           rerouted (Specification, section 15.2).
=========  =====================================================================

For the flush flag, each lane's flag takes eleven spares: four ``AND5x1``
and five ``AND4x1``, which test the registered exponent and fraction for
zero and join the valid bit and the reset, a ``NOR2x1`` and an ``SDFHx1``.
The sticky ``status[7]`` takes an ``AND5x1``, a ``NOR2x1``, an ``INVx1`` and
an ``SDFHx1``. Each engine thus uses 48 spares and gains five scan flops.
The port buffer of ``status[7]``, whose input release 1.0 ties low, is kept
and takes the new register through the inverter.

In the top, only the four ``status[7]`` nets from the engine pins to the
spine's registers carry a new value. The flag's cluster stage times them on
the views of the engine with the flag. Where every path meets timing and
slew, the top's cells and wires stay those of the layout with spares, and
where one fails, the stage stops, because the spare buffers of the top that
the path would need are not mapped by this stage.

11. What the Chip Must Provide
==============================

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
                      operation and 1 during shift, with 20 chains, and
                      both resets high during shift, as the shift views
                      assume (section 2.4)
Port timing           Fabric within the outside share of each port budget,
                      drivers and loads as in section 5.1
Power                 Bumps as in section 8
Routing               No chip wiring over the cluster on M1 to M9 other than
                      the bump connections
Hand-off              The views of the release that the chip builds, whose
                      outline and pins are the same in both releases
                      (section 3)
====================  =========================================================

12. Not Checked
===============

Both levels of release 1.0, with and without the late change, pass whole
sign-off runs and the sign-off command's release runs in run S2, and the
four layouts of release 1.1 pass theirs in run S3. The following were not
checked.

* Release 1.1's spare layouts had their flat timing and measures run once
  after the ``make signoff`` of run S3, on its build folder, since that
  target runs them on the flag layouts only.
* The flush flag's route (section 10) leaves to the sign-off command's
  routing and DRC checks every router marker on one net alone or between
  two nets it did not route; its own check judges only markers that touch a
  routed net.
* The kit's DRC deck ran on the windows that the sign-off command draws, 41
  of the engine's 204 and 188 of the cluster's 936, and not on the rest.
* Release 1.0's hand-off of run S2 has the cluster's timing views of
  functional mode only. ``make handoff-1.0`` writes the shift views too,
  and they were written and read back only in a trial on the inputs of run
  S2.
* The timing views cover the two modes of the Specification, and no capture
  setting (section 7). The view check compares each view's pins and arcs
  with the LEF and the mode, not its delays with timing of the netlist and
  its SPEF.
* The hand-off SDC was read in OpenROAD only. Its reference pins are taken
  at SS, and the check reports how far they stand from the mean at TT and FF.
* No chip-level LVS or DRC was run with the hand-off views. Each level's LVS
  and DRC are those of its sign-off run.
* No check compares ``doc/cluster_pins.csv`` with a layout. The sign-off
  command compares each configuration's pins with the layout it starts from
  (section 3).
* The cluster's outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied
  low in the netlist (in RTL simulation they are unknown until the first
  response, Interface Specification, section 3.3) and have no arc in its
  timing views, so timing at the chip sees them as unclocked.
* Every SRAM timing and power figure rests on typical-only views.
