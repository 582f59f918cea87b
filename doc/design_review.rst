.. ============================================================================
.. design_review.rst : review findings of the cluster plan and their fixes
.. ============================================================================

============================
SpGEMM Cluster Design Review
============================

1. Method
=========

Before design work the plan was reviewed by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case were kept. Each was fixed in the
plan, and the fixes are now part of the SpGEMM Cluster Specification and the
SpGEMM Cluster Interface Specification. A second review of the specification
found five further cases, listed in section 3.

The last column of each table names the testbench run (``+test=NAME``) or the
flow run that covers the case. Every testbench run named here passes on the
RTL (run B1). The engine and cluster placements (runs E3 and C2), the
early constraint checks, the power and IR runs of both levels (runs E9 and
C9), and the latency check (run K1) have been made, and all of them ran
again in the full build of release 1.0 (run S2).

2. First Review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A separate mask beat held 16 row masks, but a mask SRAM takes one word
       a cycle. The last mask of a LOAD_A was written 20 cycles after the
       port against a bound of 6, and the mask SRAM was busy for 16 cycles.
     - High
     - No mask beat. A row with 15 or fewer nonzeros carries its mask in bits
       255:240 of its own value beat, and a vector in the header marks full
       rows, so each value beat writes its value and mask words in one cycle
       (Interface Specification, sections 4.2 and 4.3).
     - ``+test=directed``, ``+test=random``, latency check
   * - R2
     - With two A row entries, row steps of one product ran at two in three
       cycles (96 cycles for 64 row steps). A 16-cycle LOAD_A burst with
       write priority could cover the whole read window of a dense pair, and
       since slot credits repeat the offset, every pair took 1,025 cycles or
       more.
     - Medium
     - A three-entry A row ring read two rows ahead, with the entry number
       carried through lane stages 1 to 3 (Specification, section 4.5).
     - ``+test=hypersparse``, ``+test=workload``, engine unit bench
   * - R3
     - In hypersparse k-tiles every row step is one cycle long, so every lane
       merges in every cycle from the second k-tile on. With merge priority a
       granted drain waited up to 31 x 64 cycles for a read while holding the
       collector's only grant, and the other engines stalled.
     - Medium
     - The drain reads in every cycle in which it holds a credit, ahead of the
       merges, which wait in per-lane queues. An element with no products on a
       later k-tile is not merged (Specification, sections 4.7 and 4.8).
     - ``+test=hypersparse``, ``+test=backpressure``
   * - R4
     - With credits kept by each engine, two engines could each send a FIFO's
       worth while ``out_ready`` was low, and beats were lost. With one pool
       that follows the grant, credits returned after a packet's last beat
       were never used, and egress stopped after a few packets.
     - Medium
     - The collector holds the only count (free entries less credits
       outstanding) and sends the granted engine one credit per beat, at most
       33 (Specification, section 5.3).
     - ``+test=backpressure``, ``+test=workload``
   * - R5
     - A free-running toggle flop picked either ``clk`` edge for ``axi_clk``,
       again after each reset and each exit from shift mode. In the wrong
       phase an AXI input launched at 1.25 ns arrived at 2.25 ns and left
       0.21 ns inside instead of 1.46 ns. A toggle flop on ``rst_n`` also
       stopped ``axi_clk`` during a core reset alone.
     - High
     - The chip's clock controller drives an ``axi_phase`` input, registered
       by a flop without reset, which enables the divider's clock gate
       (Interface Specification, section 3.2).
     - Every AXI access of the testbench, ``+test=reset_core``,
       ``+test=reset_axi``, constraints (signoff --early)
   * - R6
     - ``in_ready`` was 1 from a flop when ``rst_n`` took effect at edge N.
       The fabric counted the beat as taken at N, but the port register was
       reset at N and the beat was lost. On AXI the window was a whole
       ``axi_clk`` period.
     - High
     - Every handshake output is gated by its domain's synchronized reset
       (Specification, section 3.2).
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - R7
     - LOAD_A to slot 0, a COMPUTE on slot 0 without release, then LOAD_A to
       slot 0 again. The dispatcher waited for a release that never came,
       ``in_ready`` stayed low and the other engines starved. A COMPUTE on an
       empty slot hung or computed on stale data.
     - Medium
     - The dispatcher keeps a state per slot (Empty, Loaded, Release pending)
       and stalls only on Release pending. A LOAD into a Loaded slot and a
       COMPUTE on a slot that is not Loaded are malformed, dropped up to
       ``in_last`` and counted (Interface Specification, sections 4.4 and
       4.6).
     - ``+test=malformed``, ``+test=directed``
   * - R8
     - An error pulse in an odd ``clk`` cycle fell between two ``axi_clk``
       edges and was never counted, and two pulses in adjacent cycles counted
       once. A two-cycle AXI write strobe acted twice in the core.
     - Medium
     - Counters and sticky flags are in the ``clk`` domain and are read as
       levels. An AXI strobe lasts one ``clk`` cycle (Specification, section
       3.1).
     - ``+test=malformed``, ``+test=reset_crossing``
   * - R9
     - A LOAD_B header for a slot still in use was taken in cycle 0.
       ``in_ready`` was still 1 in cycle 1, so the next beat was taken and
       waited in the dispatcher for up to about 1,000 cycles against the
       bound of 6.
     - High
     - The ready decision for the beat after a header is made from the header
       on the port into the ``in_ready`` flop, a path of 530 ps at the slow
       corner (Specification, section 5.1).
     - ``+test=directed``, ``+test=random``, latency check, constraints
       (signoff --early)
   * - R10
     - The macros alone draw 4 x 15.2 mW over about 208 x 288 um. Scaled from
       reference figures with one feed point a bump at a 50 um pitch, the top
       alone reached about 2.3% against a 2% share, while a block's own drop
       is near 0.2%.
     - Medium
     - Each bump stands as feed points spread under its 16 um pad, and the
       limit is split as 0.75% in the engine and 2.25% in the top
       (Specification, section 8.2).
     - Engine power and IR, cluster power and IR
   * - R11
     - The macros' typical views ask 50 ps of hold on each of about 1,150
       inputs an engine. At the fast corner that is three to five delay cells
       an input, up to about 5,800 cells and 4 points of utilization, most of
       them at the value SRAMs' pin edges, and none was budgeted.
     - Medium
     - The delay cells are counted in the cell estimate and in the width of
       the band along the value SRAMs' pins, and the SRAMs are clocked from
       the register tree (Specification, sections 7.1 and 7.2).
     - Engine placement, floorplan rules check
   * - R12
     - 2 x 129 + 10 + 2 x 12 is 292 um, not the 288 um given, and 92 x 129 um
       is the engine's core, not its die, which adds about 0.4 um a side.
     - Medium
     - The first floorplan uses a 6 um channel, states the die margins and
       derives the cluster outline from the engine die: 209.6 x 289.6 um
       from the plan's estimate, 253.584 x 352.080 um from the synthesized
       engine. Both are frozen together (Specification, section 7.4).
     - Cluster floorplan, floorplan rules check

3. Second Review
================

The cases of the second review, and what the design does about each, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 43 22

   * - Case
     - Failing case
     - What the design does
     - Covered by
   * - S1
     - Partial sums that stay unnormalized lose later products after a
       cancellation. The products 2^100, 2^100, -2^100, -2^100, 1, 1 gave 0
       instead of 2.
     - The partial sums are normalized after every addition (Interface
       Specification, sections 7.3 and 7.6). The reference model is checked
       against an independent float32 sum.
     - ``+test=numerics``, numerics unit tests, model tests
   * - S2
     - Two merges of one element overlap after a long drain, and one partial
       sum is lost.
     - The merge holds a queued request while a merge of the same element is
       between its read and its write, and the drain reads only in cycles in
       which it holds a credit (Interface Specification, sections 8.2 and 9).
       An assertion in the merge checks the rule.
     - ``+test=hazard``, merge unit tests
   * - S3
     - The alignment of ``axi_phase`` to the fabric's 400 MHz edge was not
       defined.
     - It is specified in the Interface Specification, section 3.2. The
       testbench drives AXI from an independent fabric clock aligned as
       specified, so a wrong phase inside the design fails its AXI checks.
     - Every AXI access of the testbench, ``+test=reset_axi``,
       ``+test=reset_core``
   * - S4
     - The AXI port delays were referenced to the internal ``axi_clk``, whose
       source latency at the gate is not what the fabric sees.
     - The constraints reference every port delay, AXI included, to the mean
       clock arrival at the registers (``at_mean_arrival`` with a reference
       pin), which is what the chip's balanced tree gives the fabric
       (Specification, section 9.3).
     - Constraints (signoff --early), and the cluster's placed timing report
   * - S5
     - The top's IR check carried no power for the engines.
     - The cluster's sign-off configuration has a macro power entry for
       ``spgemm_engine`` equal to the engine's signed-off SRAM and cell
       power, drawn at its M6 supply pins. It is 60.7 mW, from the engine's
       own sign-off run E6, an estimate on the typical-only SRAM views
       (Specification, section 8.4).
     - Cluster power and IR, run C5 (2.47% against 2.25%, open)

4. Review of the Release 1.2 Plan
=================================

The plan for a power-recovered engine that drops into release 1.1's
cluster was read against the project at release 1.1 and the sign-off
command, for faults that would make the job fail, compare unlike figures or
give margin away. Each finding below changed the plan. The merge's clock
gates rest on the breakdown of release 1.1's engine power in the
Specification, section 8.5, whose line on flops held still is their
reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 43 22

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - P1
     - A frozen check that starts from release 1.1's databases puts the
       whole release 1.1 build in front of release 1.2's, past six hours
       or the machine's memory.
     - Each level's start is a committed DEF of release 1.1's die, rows
       and pins with its hardened instances in place
       (``flow/start/``), written by ``flow/start/write_start.tcl`` and
       compared with a fresh release 1.1 build by ``make start-check``.
       Release 1.2's engine reads its floorplan from it.
     - ``make start-check`` in ``make signoff-1.1``; the frozen check of
       the release 1.2 configurations
   * - P2
     - A power goal left in the pending list cannot pass a release run,
       where nothing may be open.
     - The goal gates release 1.2. After three well-founded attempts that
       miss it, it stays listed with its best figure and release 1.2 is not
       named as released.
     - ``signoff/spgemm_engine_rel12.toml`` goals
   * - P3
     - Clock gating written into ``rtl/`` changes the netlists of releases
       1.0 and 1.1 and moves the hunks of their patches.
     - The gates are ``eco/gate_rtl.patch``, applied after the flush flag's
       patches into ``build/rel12/src``, which release 1.2's synthesis and
       CI's function checks read.
     - ``make rel12-bench`` in CI; ``make signoff-1.0`` and ``make
       signoff-1.1``
   * - P4
     - The cluster carries each engine as a fixed 60.7 mW entry, not its
       measured power, so changing the entry lowers the cluster's figure by
       bookkeeping, and the engine's leakage sits inside the sign-off groups.
     - The cluster is compared on the top's own power less its engines,
       the groups are reported with leakage inside them, and every baseline
       figure comes from one clean run of release 1.1.
     - Specification, section 8.5; the release 1.2 power table
   * - P5
     - Slack could be traded for power, and the engine's +6.9 ps setup and
       +3.3 ps hold are estimates for a block placed 128 times.
     - Release 1.2's configurations hold setup and hold at or above release
       1.1's at both levels, and flat timing too.
     - ``signoff/spgemm_engine_rel12.toml`` goals
