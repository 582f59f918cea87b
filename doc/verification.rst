.. ============================================================================
.. verification.rst : test plan of the SpGEMM cluster
.. ============================================================================

=================================
SpGEMM Cluster Verification Plan
=================================

1. Approach
===========

The cluster is verified against the SpGEMM Cluster Interface Specification by
a self-checking top-level testbench, a bit-exact reference model in Python,
and unit tests of the numerics, the engine and the cluster. The model and the
test cases are written from the specification before and apart from the RTL.
The testbench sees the design only at its ports. The installed ``signoff``
command is the sign-off. It runs the testbench on the RTL and on the
netlists, with coverage and mutants, and its checks are not repeated here.
The project's own scripts of section 6 cover the targets that the command
does not measure.

This plan lists the tests and what each covers. Results are recorded in the
run log and in the sign-off reports, and none is quoted here. A check that
the project writes is seen to fail once on a bad input before it is relied
on, and a check that cannot run counts as failed. A test that fails stays in
and is listed in ``tb/pending`` or ``signoff/pending`` with its reason. A
mutant that survives gets a better test.

2. Top-Level Testbench
======================

2.1 Structure
-------------

The testbench ``spgemm_cluster_tb`` instantiates the cluster as ``dut`` with
no parameter override. It replays the ingress beats of a case from
``tests/cases/`` and compares the egress packets and the final ``ERRORS``,
``PACKETS``, ``SLOT_A`` and ``SLOT_B`` registers with the case's expected
files. Packets are compared per engine, in order, with the engine number
taken from the header. The AXI side is driven from a fabric clock of 2.5 ns
generated in the testbench and aligned to ``clk`` as the Interface
Specification, section 3.2, requires, and ``axi_phase`` is driven from
``clk`` edges. A wrong phase inside the design therefore fails the AXI
checks.

In every run the testbench also checks the stream rules of the Interface
Specification, section 5: the beats of a packet are contiguous, and
``out_valid`` does not fall while ``out_ready`` is low. No output is judged
before reset has acted. Each run has a watchdog, ends with ``BENCH PASS`` or
``BENCH FAIL``, and the twelve runs together stay under 40 seconds.

2.2 Runs
--------

The runs are listed below with the findings of the SpGEMM Cluster Design
Review that each covers.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Checks
     - Findings
   * - ``+test=directed``
     - One complete tile of one k-tile on each engine with simple values, then
       a tile of three k-tiles with releases and slot reuse. A stall on a
       Release pending slot, with ``in_ready`` low in the cycle after the
       header.
     - R1, R7, R9
   * - ``+test=random``
     - Random sparse tiles on every engine, random slots, one to four
       k-tiles, with releases and full rows.
     - R1, R9
   * - ``+test=hypersparse``
     - Tiles of about 3% density with empty rows and columns and up to four
       k-tiles, so that row steps of one cycle run back to back and merges of
       elements without products are skipped.
     - R2, R3
   * - ``+test=malformed``
     - Every malformed class at least twice, mixed with good packets. The
       stream does not hang, and ``ERRORS`` and ``PACKETS`` read over AXI
       match the case.
     - R7, R8
   * - ``+test=numerics``
     - NaN, infinities, zero times infinity, flushed subnormal inputs,
       overflow to infinity, subnormal results, rounding ties, and the
       cancellation example of the Interface Specification, section 7.6.
     - S1
   * - ``+test=backpressure``
     - ``out_ready`` low for hundreds of cycles and random stalls. Every
       engine's packets arrive intact and contiguous.
     - R3, R4
   * - ``+test=hazard``
     - One engine whose first drain is held by about 100 cycles of low
       ``out_ready`` while the next tile computes two k-tiles, each with one
       product for element C[0,0] and the other elements empty.
     - S2
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic. ``in_ready`` is 0 during the reset and
       no transfer completes at the asserting edge. A beat in the first cycle
       in which ``in_ready`` is 1 reaches its SRAM, and the case
       ``reset_post`` then matches. AXI keeps working during the reset and
       reads the reset values of the core registers. A core reset with
       ``test_mode`` high then returns ``in_ready`` exactly two cycles sooner
       than in functional mode, the synchronizer being bypassed.
     - R5, R6
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone in the middle of an AXI transfer, then an AXI
       access in the first ``axi_clk`` cycle after it ends. Core traffic
       continues undisturbed.
     - R5, R6
   * - ``+test=reset_both``
     - Both resets together at their minimum length from a random start
       state (``+seed``), then ``reset_post`` matches.
     - R6
   * - ``+test=reset_crossing``
     - A core reset starting in each ``clk`` cycle of a ``CONTROL`` clear
       crossing from ``axi_clk`` to ``clk``. Each clear acts once or not at
       all, and the counters stay consistent.
     - R8
   * - ``+test=workload``
     - A sustained dense workload, every engine computing at least three
       tiles of two dense k-tiles. Prints ``FIGURE dense_pair_cycles X``
       (SpGEMM Cluster Specification, section 11) and gives the activity for
       the power analysis.
     - R2, R4

At least one run reads every register once over AXI, ``ID``, ``CONFIG`` and
``ENGINE_STATUS`` included (with bits 7 and 6 of each engine at 0), and an
unlisted offset, which must return SLVERR.

3. Reference Model and Cases
============================

The model in ``model/`` computes the numerics of the Interface Specification,
section 7, and the packet-level behaviour of sections 4 and 5. It is untimed.
Its tests in ``tests/model/`` (pytest) check every special-value rule, and
compare element results with an independent float32 accumulation in order of
``k`` on random and cancellation cases. The cancellation example must give
2.0 both ways, and where the two differ elsewhere the tests hold the
difference to a stated bound.

The case generator ``model/gen_cases.py`` writes the case files of
``tests/cases/`` from fixed seeds, and every generated file says so on its
first line. The cases are listed below.

================  ================================================================
Case              Contents
================  ================================================================
``directed``      Simple tiles on each engine, then three k-tiles with releases
``random``        Random sparse tiles, slots and k-tile counts on every engine
``hypersparse``   About 3% density, empty rows and columns
``malformed``     Every malformed class, mixed with good packets
``numerics``      Special values, rounding cases and cancellations
``hazard``        The merge hazard case of one engine
``workload``      Sustained dense tiles on every engine, about 25 pairs
``reset_pre``     Packets in flight, cut off by a reset, with no expected output
``reset_post``    A short complete case run after a reset, expected exactly
================  ================================================================

4. Unit Tests
=============

The unit tests are listed below by folder. Each check in them is seen to fail
once on a wrong expected value.

========================  =========================================================
Folder                    Checks
========================  =========================================================
``tests/unit/numerics``   Multiply, align and add, normalize, conversions and
                          rounding against the model, the cancellation example,
                          special values, subnormal results, ties, overflow,
                          back-to-back elements, the merge hazard under a long
                          drain, and drain priority. The merge's queue overflow
                          assertion stops a request into a full queue, and stays
                          quiet on a full queue and before the first reset
``tests/unit/engine``     One dense pair in 1,024 cycles, back-to-back pairs
                          without a bubble, an empty row step in one cycle, a LOAD
                          burst during a dense pair costing no cycle, a tile of
                          two k-tiles, a drain with credits arriving slowly, the
                          retire and status bits, and the drain's credit check
                          staying quiet on power-up reset values and firing on a
                          credit with no tile ready
``tests/unit/cluster``    Each packet type on each engine, each malformed class,
                          a stall on a Release pending slot, egress backpressure,
                          every register over AXI, the width of the ``CONTROL``
                          strobe, and each reset alone
``tests/unit/models``     The SRAM simulation models' pins against the kit's LEF
                          files, and their reads and writes through the project
                          wrappers
========================  =========================================================

5. Sign-Off
===========

The sign-off configurations in ``signoff/`` name the testbench runs, the
macros' simulation models and the flow's outputs for each level. The command
decides the verdict. Misses stand in ``signoff/pending`` with their figures
until they are closed. CI runs the lock, design and bench checks, the
engine's flow through global placement, and the early constraint check of
each level on every landing. Mutants are drawn from the first landing whose
testbench passes, and coverage is judged from RTL freeze on.

The flow runs that cover findings of the design review are the following.

=================================  ===============================================
Run                                Shows
=================================  ===============================================
Engine placement                   Utilization, hold cell band and placed timing
                                   of the engine
Cluster floorplan                  Outline, channel, bands, pins and spine routing
Engine power and IR                The engine's power at its workload and its drop
Cluster power and IR               The cluster's drop with the engines' power at
                                   their M6 pins
Constraints (signoff --early)      Each level's constraints against its budgets
=================================  ===============================================

6. Project Scripts
==================

The scripts below cover targets that the sign-off command does not measure.
Each exits with a failure on any miss, on a missing input or on a line it
cannot read, and each was seen to fail once on a bad copy of its input (runs
K1 and K2). ``make signoff`` runs them after the sign-off command.

=========================  ==========================================================
Script                     Checks
=========================  ==========================================================
Scan shift simulation      A pattern shifted through every chain of the scan
                           netlist at the shift period arrives intact, with the
                           inversion of each ``SDFHx1`` stage counted
Four-state reset           An Icarus simulation from unknown flop and memory
simulation                 state in which no control output is unknown after
                           reset
Flat timing                Setup and hold across both levels in ``sta``, with
                           each engine's netlist and its own SPEF, at the slow
                           and fast corners in both modes
Utilization                The engine's cell area after scan replacement over
                           core area less macro area, against 56% at floorplan
Skew                       Clock arrival spread at the registers of each level,
                           at most 62.5 ps (5% of the period), and at the
                           engine's port registers, at most 60 ps
Insertion delay            Latest clock arrival at the registers, at most 300 ps
                           in the engine and 450 ps in the cluster. The flat
                           timing run prints the arrival at both levels' registers
                           but does not judge the offset between them
Vt mix                     SLVT at most 35% of cells at each level
Latency                    Cycles from the ingress port to the SRAM write for
                           every engine, at most 6, measured in simulation
Floorplan rules            Macro positions, orientations and keep-outs, pin
                           edges and layers, the channel width of at most
                           10 um, the routing layers, and the scan chains
=========================  ==========================================================

7. Late Change
==============

7.1 Bench and cases
-------------------

The late change of the Interface Specification, section 11, is verified on a
patched copy of the sources. ``make eco-src`` applies ``eco/rtl.patch`` and
``eco/tb.patch`` to copies of ``rtl/`` and ``tb/`` in ``build/eco/src``, and
the designs ``spgemm_engine_eco`` and ``spgemm_cluster_eco`` point the
sign-off command at that copy. The frozen bench and cases stay in use for the
frozen design.

The reference model takes the change behind a switch that is off by default.
``model/gen_cases.py --late-change`` writes every case of section 3 again as
``eco_*`` with the switch on, and two cases of its own. Each ``eco_*`` case
adds a fifth register value, the expected bits 4 and 6 of ``ENGINE_STATUS``
with the cluster idle, and a ``flags`` file with the sticky bits of each
packet's engine once its tile has closed. The two cases are listed below.

==================  ================================================================
Case                Contents
==================  ================================================================
``eco_flush``       On every engine a tile of one k-tile and a tile of two, whose
                    products lie from 2^-151 to 2^-120, so that results of both
                    signs are subnormal in every lane of both output tiles (the
                    generator fails otherwise). The second k-tile adds small
                    normal terms to flushed stored values. A third tile on
                    engine 3 holds a carry to the smallest normal number,
                    negative results that round to zero, sixteen products below
                    the normal range that sum to 2^-126, and exact subnormals
``eco_overflow``    Engine 0 overflows on the first of three k-tiles in a column
                    of each lane and adds finite terms to the stored
                    infinities. Engine 1 overflows only on the last of three
                    k-tiles, beside an element that ends at the largest BF16
                    value. Engine 2 has infinite and NaN operands and finite
                    sums only, which must leave the flag clear. Engine 3 has
                    huge partial sums that cancel, then an overflow from two
                    partial sums of 2^127 in a tile of one k-tile. Every engine
                    computes at least one tile after its overflow
==================  ================================================================

The patched bench reads the ``eco_*`` cases in all twelve runs. After the
header of every packet whose tile overflowed it reads ``ENGINE_STATUS`` and
requires the engine's bit 6, which must already be set. When idle, bits 4 and
6 of every engine must equal the case. The ``+test=numerics`` run then
replays ``eco_flush`` and ``eco_overflow``, and follows them with an AXI
reset, a ``CONTROL`` write and a new tile on every engine, after each of
which the flags must still read as set, and with a core reset, after which
``ENGINE_STATUS`` must read zero. Its expected values for single products
are flushed as well. The ``+test=workload`` run prints
``FIGURE dense_pair_cycles`` on the patched RTL, whose goal is at most 1,024
as before.

7.2 Checks
----------

The checks of the late change are listed below.

==============================  ==================================================
Command                         Checks
==============================  ==================================================
``make eco-src``                Every patch applies to the frozen files without
                                fuzz or offset, else the target fails
``make eco-unit``               The model tests of ``tests/unit/late_change``
                                (flushes, overflows, flags per engine, and the
                                frozen results with the switch off), the
                                committed ``eco_*`` and frozen cases against a
                                fresh run of the generator, and a bench of the
                                patched merge that checks each stored word and
                                requires ``overflow_stored`` exactly in the
                                cycle after an overflowing write
``make eco-bench``              Lock, design, bench, coverage and mutants of
                                both ECO configurations on the patched copy
==============================  ==================================================

The patched bench was seen to fail in the ``+test=numerics`` run on the
frozen RTL and on copies of the patched RTL with a flag that is not sticky, a
flag that infinite operands set, a flag delayed to a drain, and flushes to
``0x00000000`` whatever the sign. ``make eco-src`` was seen to fail on a
patch with a changed line and on sources moved by one line. ``make eco-unit``
fails on a copy of a case with one digit changed and on merge vectors with
one overflow flag flipped, and its merge bench was seen to fail on merges
that flush to ``0x00000000``, that flag infinite operands, and that raise
the flag a cycle late. Once the flag moved a cycle later, the bench was seen
to fail on the earlier patch, whose flag rose in the cycle of the write.

7.3 Known miss
--------------

The change leaves the merge's conversion of a subnormal stored value without
a use, because no stored value is subnormal any more and the drain sends
stored words without converting them. A mutant in that conversion
(``spgemm_fp32_to_ext``, the normalizing shift of a subnormal fraction)
therefore survives on the patched RTL, where the frozen cases catch it. No
input at the ports reaches the logic, and it stays in the RTL, as the
specification's section on the late change states.

8. Flush Flag
=============

8.1 Bench and cases
-------------------

The flush flag of the Interface Specification, section 12, is verified on a
second patched copy of the sources. ``make flag-src`` applies
``eco/rtl.patch``, ``eco/tb.patch``, ``eco/flag_rtl.patch`` and
``eco/flag_tb.patch``, in that order, to copies of ``rtl/`` and ``tb/`` in
``build/flag/src``. The designs ``spgemm_engine_flag`` and
``spgemm_cluster_flag`` point the sign-off command at that copy. The frozen
and late-change benches and cases are unchanged.

The reference model takes the flag behind a second switch, ``flush_flag``,
which needs the late change and is off by default. With it off, the model
gives the frozen and ``eco_*`` cases unchanged. ``model/gen_cases.py
--flush-flag`` writes every case of sections 3 and 7 again as ``flag_*``
with both switches on, and one case of its own. The fifth register value of
each ``flag_*`` case holds bits 4, 6 and 7 of every engine with the cluster
idle, and its ``flags`` file the sticky bits of each packet's engine once
its tile has closed. The case of its own is listed below.

======================  ================================================================
Case                    Contents
======================  ================================================================
``flag_flush_edges``    Engines 0 and 3 store no flushed result. In every lane they
                        hold carries into bit 23 of both signs, one at a tie, and
                        results that round to zero of both signs, two at a tie, beside
                        an overflow on engine 0 and a NaN on engine 3. Their second
                        tiles merge partial sums below the normal range into normal
                        results, cancel tiny products to zero, and round stored values
                        back to the smallest normal. Engine 1 flushes a negative
                        result in lane 1 beside an overflow in lane 3 and the near
                        misses. After a tile of near misses, engine 2 flushes only in
                        the last of three k-tiles, once from a stored value that
                        cancels and once from products alone, beside an overflow, and
                        sends one more tile. Each element's products take k indices of
                        their own, so no other element has a product. The generator
                        fails unless the sticky bits are ``0x10C0C040`` and every lane
                        of engines 0 and 3 stores the smallest normal
======================  ================================================================

The patched bench reads the ``flag_*`` cases in all twelve runs. After the
header of every packet whose tile flushed it reads ``ENGINE_STATUS`` and
requires the engine's bit 7, which must already be set, as it does for bit
6. When idle, bits 4, 6 and 7 of every engine must equal the case. In the
``+test=numerics`` run the single products set bit 7 of an engine whenever
one of them rounds to a subnormal. The run then replays ``flush``,
``overflow`` and ``flush_edges``, each after a core reset, and runs four
rounds, one for each lane, which are described below.

* A core reset, then on every engine a tile whose elements round to
  ``+/-2^-126`` through a carry into bit 23 or to ``+0``, in every lane,
  beside one overflow. ``ENGINE_STATUS`` must then read bit 6 of every
  engine set and bit 7 clear.
* On every engine one element flushed to a zero of either sign, in row 15 of
  column 2l + 9, the last row step of lane l, in a tile left open so that
  nothing drains. The four COMPUTEs enter on consecutive cycles, l cycles
  later in round l. ``ENGINE_STATUS`` is read until each engine has been
  seen busy and then idle, and the first idle read must show its bit 7.
* A k-tile of zero products closes the tile, and the stored ``-0`` is sent
  as ``+0``. Bits 6 and 7 of every engine must then be set.

An AXI reset, a ``CONTROL`` write and a new tile with First on every engine
follow, after each of which both flags must still read as set, and a core
reset, after which ``ENGINE_STATUS`` must read zero. The ``+test=workload``
run prints ``FIGURE dense_pair_cycles`` on the patched RTL, whose goal is at
most 1,024 as before.

8.2 Checks
----------

The checks of the flush flag are listed below.

==============================  ==================================================
Command                         Checks
==============================  ==================================================
``make flag-src``               Every patch applies in order without fuzz or
                                offset, else the target fails
``make flag-unit``              The model tests of ``tests/unit/flush_flag``
                                (the flag of each kind of merge, the frozen
                                results with the switches off, the flag per
                                engine and its stickiness), the committed
                                ``flag_*``, ``eco_*`` and frozen cases against
                                fresh runs of the generator, and a bench of the
                                patched merge that checks each stored word and
                                requires ``flush_stored`` and
                                ``overflow_stored`` exactly in the cycle after
                                the write that sets them
``make flag-bench``             Lock, design, bench, coverage and mutants of
                                both flush-flag configurations on the patched
                                copy
==============================  ==================================================

The merge bench's vectors are request sums drawn from the subnormal range,
from below half the smallest subnormal, at that boundary, just below the
smallest normal, close to the negated stored value, and from the normal,
overflowing and special ranges. Their generator fails with fewer than 20
flushed results, rounded zeros, carries, overflows or normal results.

The patched bench was seen to fail in the ``+test=numerics`` run on the
late-change RTL without ``eco/flag_rtl.patch``, and on copies of a patched
RTL with a flag that is not sticky, a flag that a carry into bit 23 or an
overflow also sets, a flag that ignores lane 2, a flag cleared by the first
k-tile of a new tile, and a flag a cycle late. A flag that a rounded zero
also sets failed ten of the twelve runs. ``make flag-unit`` fails on a fresh
copy of the cases with one flags digit changed, and its merge bench fails on
vectors with one flush flag flipped either way. The merge bench failed to
build on the late-change RTL, which has no ``flush_stored``, and was seen to
fail on merges whose flag a rounded zero or a carry into bit 23 also sets,
whose flag rises a cycle late, and whose flag rises in the cycle of the
write.

8.3 Known limits
----------------

The top-level bench sees the flag only through AXI reads of
``ENGINE_STATUS``, one every 8 ``clk`` cycles. A flag a cycle late was
caught in each of the four rounds of section 8.1, each time on one engine,
because the four COMPUTEs enter on consecutive cycles and one engine's late
cycle falls on a read. A different pipeline depth could move every late
cycle between two reads. A flag a cycle early, in the cycle of the write,
passes the top-level bench and is caught by the merge bench alone.

The conversion of a subnormal stored value stays without a use with the
flag, as section 7.3 describes, and its mutant survives on this copy too.

9. Merge Clock Gates (Release 1.2)
==================================

9.1 Bench and checks
--------------------

Release 1.2 changes no function, so its RTL (release 1.1's with
``eco/gate_rtl.patch``) is judged by release 1.1's bench, cases and bench
patches, which are locked and are not changed for it. ``make rel12-bench``
runs the sign-off command's lock, design, bench, coverage and mutant checks
on it at both levels, and CI runs the same target. The results are listed
below.

========================  ================  ================
Check                     Engine            Cluster
========================  ================  ================
Bench runs                all 12 pass       all 12 pass
Mutants, all modules      30 of 30          27 of 30
Mutants, control          20 of 20          20 of 20
Dense tile pair           1,024 cycles      1,024 cycles
========================  ================  ================

The gates' function argument is in the Specification, section 8.6. A gate
whose enable is stuck at one gives the ungated design, so a mutant there
changes no output and the command replaces it as equivalent where its
proof ends. A gate whose enable is stuck at zero or inverted loses merges
and fails the bench. The sign-off command's equivalence check, which takes
clock gates as enables, compares release 1.2's layout with its own
synthesized netlist, not with release 1.1's.

9.2 Known limits
----------------

The mutant draw comes from the RTL's text, so the gated RTL draws other
mutants than release 1.1's. The cluster's three survivors on it are in
code that the gates do not touch (the ingress row count, the stored
value's conversion and the aligned adder's zero test), and one draw on the
engine was replaced as equivalent. With the bench locked, no test was
added for them.
