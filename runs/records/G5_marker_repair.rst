.. ============================================================================
.. G5_marker_repair.rst : closing route marker repair on run G4's cluster
.. ============================================================================

==========================================================
G5. Marker Repair of the Closing Route on Run G4's Cluster
==========================================================

``make rel12-cluster-final CLOSING_ROUTE_CORES=0-11
CLOSING_ROUTE_THREADS=7`` ran release 1.2's closing stage again on run
G4's detailed route (``build/rel12/cluster/route.odb``, unchanged) with the
marker repair of commit b5ebfbc, and twice more with trial changes to it.
None reached a closed layout. Figures rest on the typical-only SRAM views
and are estimates.

1. Runs
=======

Each run repeated the closing steps before the route (skew and hold, 267
hold buffers as in run G4) and the full closing route of 20 passes, which
ended on the same marker as run G4 every time::

    violation type: Metal Spacing
        srcs: net:VSS net:net1021
        bbox = (164.1240, 1.5890) - (164.1420, 1.6030) on Layer M3

The repair rounds then ran in the same OpenROAD session as the route.

==========  =======================================  ==========================
Run         Repair in each round                     Marker after each round
==========  =======================================  ==========================
1, b5ebfbc  move the unfixed cells of ``net1021``     same box after round 1;
            within 1 um (``load_slew1020`` and two   stopped in round 2
            flops, largest legalizing move 0.8 um),
            route 9 nets again
2, trial    as 1, with a routing blockage on the      same box after round 1;
            marker's own box                          stopped in round 2
3, trial    as 1, with an M3 blockage 0.3 um wider    same box after rounds 1,
            on both sides across the layer and        2 and 3; the step failed
            0.02 um longer along it, and every net    and wrote
            whose M3 guides cross it routed again     ``closing_routed_markers.odb``
            (12 nets)
==========  =======================================  ==========================

2. Diagnosis
============

In the database that run 3 wrote after its third round, ``net1021`` has no
wire within 1.5 um of the marker. Its M2 wire along the bottom rows runs at
y = 0.963 um, and the moved flop ``u_egress_fifo.g_entry[0].stored[78]``,
whose SE pin had been under the via stack, stands at (166.158, 1.08) um.
The router still reported the marker at the same box in every round, and
with a blockage over it, so it was judging the cells where they stood
before the move.

A new session that read the same database and routed it again
(``CLOSING_INPUT=closing_routed_markers``, no wire removed) found 112
spacing markers in its first pass (34 on M1, 78 on M2), all beside the
moved cells, where wires kept from the full route now cross the cells'
pins. Its third pass then stopped on::

    [ERROR DRT-1231] Pin u_egress_fifo.g_entry\[0\].stored\[198\]$_DFF_P_/SI does not have access point

The route step's handling of DRT-1231 failed there as well, because it
looked the cell up with the backslashes of the escaped name removed,
while the database keeps them.

3. Changes
==========

- The route step repairs markers in a new session. It moves the cells,
  takes the wires off the marker's nets and the moved cells' nets, writes
  ``closing_routed_repair.odb`` and exits with 3, and the make rule runs it
  again on that database, routing only the nets without wires, up to three
  times. The blockage trials are not kept.
- The DRT-1231 handling looks the cell up by the name as the router gives
  it first.

Neither change has yet run in the whole closing stage. Section 4 gives the
trial of the new session on run 3's database.

4. Trial of a New Session
=========================

Pending at the time of writing.
