.. ============================================================================
.. B3_bench_mutants.rst : mutants after the bench's added tests
.. ============================================================================

=====================================
B3. Mutants After the Added Tests
=====================================

Three tests joined the bench after run B1 for its survivors: empty tile pairs
(the 64-cycle row steps of a pair without products), a NaN stored in each
lane's columns in turn (each lane's sticky flag), and egress held while merge
queues fill to their limit (the queue accounting of the row sequencer). All
twelve runs still pass, in 27 s at the cluster and 30 s at the engine.

``signoff run --only lock,design,bench,mutants`` was run on both levels at
commit 072a99f.

============================  ==================  ==================
Item                          Cluster             Engine
============================  ==================  ==================
bench                         12 runs pass        12 runs pass
dense_pair_cycles             1,024               1,024
mutants, all modules          28 of 30 (bar 26)   30 of 30 (bar 26)
mutants, control logic        20 of 20 (bar 14)   20 of 20 (bar 14)
============================  ==================  ==================

Two survivors remain at the cluster.

::

    survivor 20 (all): rtl/spgemm_engine_ingress.sv:71: bit 1 of
      'row_count + {4'd0, row_mask[k]}' inverted ... u_engine3.u_ingress.row_count
    survivor 28 (all): rtl/spgemm_ext_align_add.sv:49: 'class_x == CLASS_FINITE'
      stuck at 0 ... u_engine2.g_lane[3].u_lane.u_accumulate.u_add.zero_x

The first is the nonzero count stored beside each row mask, which nothing in
the design reads, so no port shows it. It stays listed as a weakness of the
design. The second removes the zero test of one adder operand. Whether a
finite operand with a zero significand reaches the adder, and whether the
result then differs at the ports, was not worked out. It stays listed as a
survivor without a test.
