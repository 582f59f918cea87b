.. ============================================================================
.. G4_cluster_on_g3.rst : release 1.2 cluster on run G3's engine views
.. ============================================================================

================================================
G4. Release 1.2 Cluster on Run G3's Engine Views
================================================

``make rel12-cluster-final CLOSING_ROUTE_CORES=0-11
CLOSING_ROUTE_THREADS=7`` built release 1.2's cluster on the views of run
G3's engine, written from that engine's sign-off parasitics, with
release 1.1's floorplan from ``flow/start/spgemm_cluster.def``, the top's
spare islands put in at the end of placement and the closing stage's
setup target of 32 ps. The run did not reach a closed layout: its closing
route ended on a router marker that the flow could not clear. Figures
rest on the typical-only SRAM views and are estimates.

1. Stages
=========

=========================  =========  ==========================================
Stage                      End        Outcome (flow's own parasitics)
=========================  =========  ==========================================
Views, placement, spares   18:24      352 spare cells in 16 islands
Clock tree and its hold    18:28      setup -1.7 ps at SS after the tree
Global route and its hold  18:31      setup -4.0 ps, hold +10.0 ps at SS/FF,
                                      no overflow
Detailed route             19:25      no marker; setup -17.1 ps at SS
                                      (release 1.1's route read +0.2 ps, and
                                      run G2's cluster -18.8 ps)
Closing: skew and hold     19:29      267 hold buffers at SS/FF, 485 nets
                                      changed
Closing route, first       stopped    one marker from the fifth pass on
Closing route, second      21:05      one marker after the 20 passes now set
Marker repair, rounds 1-3  21:54      the marker came back in each round; the
                                      step failed
=========================  =========  ==========================================

The first closing route kept one M3 spacing marker, between ``net1021``
(the scan enable net of ``u_egress_fifo``'s entries, driven by the slew
buffer ``load_slew1020``, a ``BUFx16f_ASAP7_75t_R`` in the die's bottom
rows) and VSS, at (164.09, 1.59) um, from its fifth pass to its 36th,
when it was stopped. The VSS shape is the M3 level of the grid's via
stack from the M7 strap at x = 163.7 to 164.3 um down to the M2 rail at
y = 1.62 um, right above the buffer. The closing route now ends after 20
passes (release 1.1's ended clean after 14) and routes the nets that a
marker names again, with every other wire kept, for up to three rounds.
In this run the marker came back after the 20 passes and after each of
the three repair rounds, and the step failed. Routing that one net again
does not move the buffer's pin, so the cause is the buffer's place under
the via stack. The repair now first moves each unfixed cell of a marker's
nets that lies within 1 um of it by its own width and 1 um away,
legalized with every other cell locked, and routes those cells' nets
again too. A trial of that on the cluster's detailed-route database, with
this marker's box, moved ``load_slew1020`` and two flops of its net
(largest legalizing move 0.8 um), took the wires off 9 nets and started
the global and detailed route; the router's first pass met 150 markers
over the whole die, and the trial was still in its second pass when the
run was stopped, so whether the move clears the marker is not yet
shown.

2. What Stands
==============

The setup swaps of the closing stage were not reached on this layout;
their only result is the trial on run G2's cluster
(``runs/records/G3_engine_rebuilt.rst``, section 5: setup +29.5 ps at SS,
hold +6.6 ps at FF). Release 1.2's cluster is not signed off, and has no
flat timing, measures, scan shift or hand-off.
