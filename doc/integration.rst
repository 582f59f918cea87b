.. ============================================================================
.. integration.rst : what the chip provides to and expects of the cluster
.. ============================================================================

================================
SpGEMM Cluster Integration Notes
================================

1. Design
=========

The cluster ``spgemm_cluster`` is delivered as a hard block, placed 32 times
on the chip between the fabric routers above and below it. Its first
floorplan outline is 209.6 x 289.6 um, tall along its central spine, and is
fixed at RTL freeze (SpGEMM Cluster Specification, sections 7.4 and 13). It
uses every metal layer up to M9, with signals up to M7 and its power grid on
M7, M8 and M9. Ingress and AXI4-Lite enter on the north edge and egress leaves on
the south edge, over the spine. Its ports and registers are specified in the
SpGEMM Cluster Interface Specification.

The hand-off views are listed below. Each is built by make from the routed
database.

==============  ==================================================================
View            Contents
==============  ==================================================================
GDS             Full layout, with the four engines and their SRAMs
LEF             Outline, pins on M5 and M7, obstructions on M1 to M9, supply
                pins on M9
Liberty         One view per corner (SS, TT, FF), for functional mode
Netlist         Verilog of the cluster with the engine netlists
SPEF            Extracted parasitics per corner, one file for each level
SDC             Constraints for the modes ``func`` and ``shift``
==============  ==================================================================

2. Clocking
===========

``clk`` enters on the north edge and runs down the spine to the engines. The
chip must drive it from the same balanced tree as the fabric routers' clocks,
so that the fabric's registers and the cluster's registers see the same
arrival. The cluster's Liberty view gives its clock insertion delay, against
which the chip tree is balanced. The cluster's port budgets count from the
mean arrival at its registers, so the balance is what makes the budgets hold
at the fabric.

``axi_clk`` is made inside the cluster from ``clk`` and the ``axi_phase``
input, by the rule of the Interface Specification, section 3.2. The chip's
clock controller drives ``axi_phase`` from a flop on ``clk``. The edges run as
in the example below, in which the fabric's rising edges fall on the even
``clk`` edges.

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
gate passes that edge. A rising edge of ``axi_clk`` therefore comes two
``clk`` edges after the edge that drove ``axi_phase`` high.

``axi_phase`` has the budget of the SpGEMM Cluster Specification, section
9.4, against ``clk``. The chip keeps driving it through both resets, so
``axi_clk`` keeps running. In shift mode ``test_mode`` holds the divider open and
``axi_phase`` is ignored. The tester then drives ``clk`` at 100 MHz.

3. Reset Sequencing
===================

``rst_n`` and ``axi_rst_n`` are active low, with asynchronous assertion. The
cluster synchronizes their deassertion, so the chip may release them at any
time. Their effects and minimum lengths are given in the Interface
Specification, section 3.3. The chip must observe the following.

* At power-up both resets are asserted together for at least their minimum
  length, with ``clk`` and ``axi_phase`` running.
* Either reset can be asserted alone. During a core reset alone the AXI port
  keeps working, and during an AXI reset alone the streams keep working.
* ``in_ready`` and the AXI ready outputs are 0 while the logic behind them is
  in reset, so the fabric needs no reset handshake of its own.
* In shift mode the reset synchronizers are bypassed, so both resets must be
  held high while chains shift.

4. Port Budgets
===============

The budgets of the cluster ports are given in the SpGEMM Cluster
Specification, section 9.4. The outside share is the fabric's. It is counted
from the mean clock arrival at the cluster's registers, and for the AXI ports
from the mean arrival at the ``axi_clk`` registers. The budgets assume a driver no weaker
than ``BUFx2_ASAP7_75t_L`` at each input and a load of at most 10 fF at each
output. The fabric routers sit next to the north and south edges, so the
wires between them and the cluster's pins are short.

Every stream input is registered at the edge of the cluster and every stream
output comes from a flop there, with the handshake outputs gated only by the
reset. ``in_ready`` is the one output whose flop is fed by a decision on the
ingress port (SpGEMM Cluster Specification, section 5.1). That path uses most
of the inside share of the ingress budget, so the fabric must keep to its
outside share.

5. Power
========

The cluster is fed from the chip's bumps, which the chip must place as below.

* VDD and VSS bumps each on a 50 um pitch over the cluster.
* A pad of 16 um on each bump, joined to the cluster's M9 straps beneath it.

The cluster's IR analysis takes each bump as feed points spread over the M9
straps under its pad. That is an assumption about the chip's bump connection,
and the cluster's drop figures hold only if it is true. The static drop limit
of 3% per rail is shared as 2.25% in the cluster's own grid and 0.75% inside
each engine. The limit is taken to cover the drop from the bumps to the
cells, and the drop in the bumps and the package is left to the chip.

For the IR analysis the macros draw 60.8 mW in a cluster, and the engines
draw their power at their M6 supply pins (SpGEMM Cluster Specification,
sections 8.3 and 8.4). Until the engine's power run exists, the engine power
and so the cluster's drop are estimates.

6. Abstract Views and Corners
=============================

The engine is hardened once. Its LEF has all signal pins on the spine-facing
edge on M4 and M6, obstructions on M1 to M6 and supply pins on M6. Its
Liberty views are written for SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C). The cluster's Liberty views are written for the same corners.

Each view is written in a session of its own, with only its corner loaded,
because a session with several corners gives the fast view the slow
clock-to-output and so hides hold faults. The views are written from
constraints without a driving cell on the clock port, because that driver
would otherwise be counted into every arc.

The SRAM macros have typical views only, derated by 10% at every corner.
Every timing, hold and power figure of a view that rests on them is an
estimate, and the view says so.

7. What the Chip Must Provide
=============================

The chip's obligations are summarized below.

====================  =========================================================
Item                  Requirement
====================  =========================================================
Core clock            ``clk`` at 800 MHz from the fabric's balanced tree,
                      balanced against the cluster's insertion delay, and
                      100 MHz from the tester in shift mode
AXI phase             ``axi_phase`` from the clock controller, aligned to the
                      fabric's 400 MHz clock as the Interface Specification,
                      section 3.2, requires
Resets                ``rst_n`` and ``axi_rst_n`` held low together at power-up
                      for the minimum length, high during scan shift
Test controls         ``scan_en`` and ``test_mode`` at 0 in functional
                      operation, 1 during shift, with 20 chains
Port timing           Fabric within the outside share of each port budget,
                      drivers and loads as assumed in section 4
Power                 VDD and VSS bumps on a 50 um pitch with 16 um pads over
                      the cluster's M9 straps
Routing               No chip wiring over the cluster on M1 to M9 other than
                      the bump connections
====================  =========================================================
