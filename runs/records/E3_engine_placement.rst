.. ============================================================================
.. E3_engine_placement.rst : engine floorplan and placement at 1.25 ns
.. ============================================================================

=================================
E3. Engine Placement at 1.25 ns
=================================

The engine was floorplanned at 56% utilization (standard-cell area after scan
replacement over core area less macros), at 1.4:1 tall along the spine, with
the value and mask SRAMs flush with the west edge in MY so their pins face
east, the accumulator regfiles on the north (lanes 0 and 1) and south (lanes
2 and 3) edges, and every signal pin on the east edge on M4 and M6. Flops
were swapped to SDFH, stitched into four chains of 2,318, and the grid built
to M6. Run E2 came first on an earlier netlist (63,022 cells, die 119.6 x
167.4 um, WNS +1.0 ps). A later RTL and a reworked global placement stage
gave run E3.

The report of run E3 reads as below (``excerpts/engine_placed_summary.rpt``).

::

    Die               114.804 x 160.920 um
    Utilization       56.5 % of the core less macros
    Flavour SL          4861 cells, 8.8 %
    Setup WNS       5.3 ps
    find-next-set-bit, stage 1            574.0
    all lanes done, row sequencer         291.1
    accumulate, stages 4 to 6              48.4
    merge, read to write                   14.1

The single-cycle loops (find-next-set-bit and all-lanes-done) have hundreds
of picoseconds to spare, and the two-cycle partial-sum loop meets with 48 ps.
The worst path is the output register to ``res_data`` against the 1.0 ns
outside budget. A trial global route showed no overflow (M2 47%, M3 51%, M4
22%, M5 16%, M6 7%).

Global placement first left 6,308 buffer supply pins unconnected, which the
report's supply check caught. ``global_connect`` now runs after global
placement.

Not run: clock tree, hold repair, routing. ``repair_timing`` stops at zero
margin, so the clock tree will cost slack.
