.. ============================================================================
.. K1_own_checks.rst : reset, latency and scan shift checks
.. ============================================================================

==================================================
K1. Reset, Latency and Scan Shift Checks
==================================================

Three checks of the project's own cover targets that ``signoff`` does not
measure. Each was run on the design and on a bad input made for it.

==================  ======================================  =====================================
Check               Design (commit 91708ee)                 Bad input
==================  ======================================  =====================================
``check-reset``     PASS, 12 control outputs known for      FAIL, the write response valid of the
                    64 cycles after reset                   AXI block without its reset
``check-latency``   PASS, 4 edges at every engine and bank  FAIL, bound set to 3 edges
``check-scan``      PASS on the placed engine, 4 chains of  FAIL on two edited copies (below)
(engine)            2,318 flops, 256 bits each
==================  ======================================  =====================================

The reset check translates the RTL with Yosys into plain Verilog without
optimization and simulates it in Icarus from an unknown start. The bad copy
held ``b_valid_q`` in reset and dropped the reset term of ``s_axi_bvalid``.

::

    reset xcheck s_axi_bvalid: unknown from cycle 0 after reset, 1 of 1 bits
    RESET XCHECK FAIL

The scan check writes the placed netlist of ``build/engine/placed.odb``,
traces the chains and shifts 256 bits through each in Icarus with the
platform's cell models (383 s). Two copies of the database were edited. In
the first, the scan input of one flop of chain 1 was moved to its data net,
and the tracer stopped.

::

    chain 1: _002209_ reaches 0 chain stops
    SCAN SHIFT FAIL

In the second, the scan enable of the same flop was moved to its data net, so
the chain traced whole but did not shift.

::

    scan chain 1: 2318 flops, 2318 inversions, 256 bits, 256 mismatches, no length fits
    SCAN SHIFT FAIL

Later, ``check-scan`` passed on the routed engine of run E5 (4 chains of
2,318 flops) and on the routed cluster of run C4. At the cluster the four
chains of the top's own 4,147 flops (1,339, 1,339, 1,338 and 131 flops)
shifted without a mismatch. The sixteen engine chains pass through the
engine's stub there, so at the top they show only that each engine's
``scan_in`` and ``scan_out`` are joined to the cluster's ports; their flops
are shifted in the engine's own run.
