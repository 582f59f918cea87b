.. ============================================================================
.. B1_bench_mutants.rst : testbench and mutants on the RTL
.. ============================================================================

=====================================
B1. Testbench and Mutants on the RTL
=====================================

``signoff run --only lock,design,bench,mutants`` was run on both levels. The
first bench run failed ``+test=backpressure``.

::

    ENGINE_STATUS engine 0 = 0x0D, expected 0x2D (bit 5, tile waiting)

The second output tile had closed while the first drained under held egress,
and the drain raised bit 5 only for the tile it was pointing at. The drain
now raises it for either tile. After the fix every run passes.

============================  ==================  ==================
Item                          Cluster             Engine
============================  ==================  ==================
bench                         12 runs pass        12 runs pass
dense_pair_cycles             1,024               1,024
mutants, all modules          27 of 30 (bar 26)   29 of 30 (bar 26)
mutants, control logic        19 of 20 (bar 14)   18 of 20 (bar 14)
============================  ==================  ==================

The survivors were an unread count field of the mask word (the 5-bit nonzero
count written beside each mask, which nothing reads), the merge-queue room
accounting of the row sequencer, the NaN flag of one lane, and one compare
in the aligned adder. Better tests for them follow in the bench.
