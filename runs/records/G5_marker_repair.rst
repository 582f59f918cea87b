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

==========  ==========================================  ==============================
Run         Repair in each round                        Marker after each round
==========  ==========================================  ==============================
1, b5ebfbc  move the unfixed cells of ``net1021``       same box after round 1;
            within 1 um (``load_slew1020`` and two      stopped in round 2
            flops, largest legalizing move 0.8 um),
            route 9 nets again
2, trial    as 1, with a routing blockage on the        same box after round 1;
            marker's own box                            stopped in round 2
3, trial    as 1, with an M3 blockage 0.3 um wider      same box after rounds 1,
            on both sides across the layer and          2 and 3; the step failed
            0.02 um longer along it, and every net      and wrote
            whose M3 guides cross it routed again       ``closing_routed_markers.odb``
            (12 nets)
==========  ==========================================  ==============================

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
trial of the new session on run 3's database, which ended with no marker.

4. Trial of a New Session
=========================

The route step of this commit was run by hand on run 3's database, in a
new session with no wire removed, as the make rule's second run would be.

=======  =================================================  ==============
Run      Router                                             Markers left
=======  =================================================  ==============
1        passes 0 and 1 met 112 markers (M1 34, M2 78);     stopped
         pass 2 stopped on DRT-1231, which the step now
         handles: ``net7453`` lost its wires, exit 2
2        ``net7453`` routed again; 112 markers in passes    0
         0 to 2, none after pass 3 (16 minutes on seven
         threads, 12.0 GB)
=======  =================================================  ==============

The database of the second run, ``closing_routed`` of a flow that had
repaired the marker in a new session, is clean by the router. It rests on
the blockage trial's wires, so it stands only as evidence for the change
and is not the flow's layout. The step's exit with 3 and the make rule's
loop on it have not run, nor the whole closing stage with the change, nor
the cluster's sign-off.

5. Timing of the Trial Database
===============================

The closing stage's swap, apply and six judge steps were run by hand on
that database (``trial_*`` in ``build/rel12/cluster``), to see how far the
cluster on run G3's views stands from its goals. The figures are the
flow's own, on OpenRCX parasitics, and are not a sign-off
(``runs/excerpts/cluster_g5_trial.rpt``).

=========================  ============  ===========  ==================
Point                      Setup at SS   Hold at FF   Goal
=========================  ============  ===========  ==================
After the closing route    -37.2 ps      +3.9 ps      setup +27.465 ps,
                                                      hold +5.8 ps
After 166 swaps            +6.7 ps       +3.9 ps
Judges                     +8.6 ps       +4.0 ps      judge margin 5 ps
=========================  ============  ===========  ==================

The worst setup paths after the swaps all start at ``in_data[3]`` and pass
the four hold buffers ``hold9415``, ``hold9046``, ``hold9299`` and
``hold4507`` on the input's shared net before it fans out to the
dispatcher's slot state registers. The swaps had already taken all four
to SLVT, so the swap step has nothing left on them. This is the cause run
G2's cluster showed on ``in_data[2]``: hold repair put the buffers on the
shared net, so every register behind it pays their delay on its setup
path. The flow's databases show where each came from: ``hold4507`` from
the tree stage's functional hold repair, ``hold9046`` from its shift-mode
repair at FF, ``hold9299`` from the closing stage's functional repair and
``hold9415`` from its shift-mode repair at FF. In shift mode the scan
enable is held at 1, so every scan flop captures its scan input and the
hold check at its D pin guards no captured value, yet the flow repairs it
on the functional inputs' paths. The 8 hold endpoints
under 5 ps at FF are registers of ``u_axi_regs`` and one release queue
entry, at 4.0 ps, and were the same before the swaps. Both goals are
missed by this layout, so a clean closing route is not enough to close the
cluster on run G3's views. The changes to try next are to leave the D
pins' hold out of the shift-mode repair, with that reason written where
it is constrained, and to put the input hold buffers on each register's
own branch of the net, so that a register whose setup path is short of
time does not carry another's hold delay.

