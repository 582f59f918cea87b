.. ============================================================================
.. spec.rst : design specification of the SpGEMM cluster
.. ============================================================================

============================
SpGEMM Cluster Specification
============================

1. Design
=========

The cluster ``spgemm_cluster`` multiplies sparse BF16 matrices held as 16x16
bitmap tiles and returns FP32 output tiles. The chip carries 32 identical
clusters in ASAP7. Each cluster contains a dispatcher and a result collector on
a central spine, an AXI4-Lite register block, and four identical engines
``spgemm_engine``. The engine is hardened once and placed four times as
``u_engine0`` to ``u_engine3``. It holds eight SRAM macros, so the cluster
holds 32. All logic runs from the core clock ``clk`` at 800 MHz, and the
register block runs from ``axi_clk`` at 400 MHz, divided from it.

What is seen at the ports and registers is specified in the SpGEMM Cluster
Interface Specification (called the Interface Specification below). This
document gives the structure that implements it, with its floorplan, power,
timing and test.

The main figures of the design are listed below.

===============================  ==============================================
Item                             Value
===============================  ==============================================
Core clock                       800 MHz (1.25 ns), 100 MHz in scan shift
Register clock                   400 MHz, divided and synchronous
Engines                          4
Lanes per engine                 4
SRAM macros                      32 (8 per engine)
Dense tile pair                  1,024 cycles per engine
Cells (estimate)                 about 128,000
Engine die (first floorplan)     92.8 x 129.8 um
Cluster die (first floorplan)    209.6 x 289.6 um
Metal layers                     engine M1 to M6, cluster signals to M7,
                                 power on M7 to M9
===============================  ==============================================

2. Function
===========

2.1 Tiles and packets
---------------------

Work arrives in-band on the 256-bit ingress stream as packets. A LOAD_A or
LOAD_B packet writes one tile into a slot of one engine, and a COMPUTE packet
multiplies an A slot by a B slot into the engine's open output tile. B tiles
are sent column-major. Each value beat holds the packed nonzeros of one row
(A) or column (B) and, for a row with 15 or fewer nonzeros, its 16-bit mask in
bits 255:240. A vector in the LOAD header marks the rows with 16 nonzeros.
Each value beat therefore writes one value word and one mask word into the
engine's SRAMs in the same cycle. The packet formats are given in the
Interface Specification, section 4.

An engine sends an output packet of 33 beats (a header and 32 beats of eight
FP32 values) when a COMPUTE with the Last flag has finished. The format is in
the Interface Specification, section 5.

2.2 Computation
---------------

One COMPUTE performs ``C += A x B`` for one tile pair. The First flag starts
the output tile at zero, later COMPUTEs add further k-tiles into it, and the
Last flag closes it. Each engine holds two output tiles, so a new tile can open
while the previous one waits to be sent.

Products of two BF16 operands are exact. They are added into two interleaved
partial sums held in an extended format, which is normalized after every
addition. At the end of each element the two partial sums and the stored
value of the previous k-tile are added and rounded once to FP32. The exact
rules, widths and rounding are in the Interface Specification, section 7, and
the reference model in ``model/`` matches them bit for bit.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The cluster has one clock input ``clk`` and one divided clock ``axi_clk``
(Interface Specification, section 3.1). The divider is a flop without reset
that registers the ``axi_phase`` input, followed by the project's clock gate
wrapper ``spgemm_clock_gate`` on ``clk``. The gate is enabled by the
registered phase or by ``test_mode``. The AXI registers therefore sit on a
branch of the core tree and are balanced with it. Because the flop has no
reset, ``axi_clk`` keeps running through a core reset, and its edges stay on
the fabric's rising edges.

Note that ``axi_clk`` is high for 625 ps of its 2.5 ns period (a 25% duty
cycle), because the gate passes one high phase of ``clk`` in every two
cycles. The AXI logic uses rising edges only.

Transfers between ``clk`` and ``axi_clk`` are synchronous and are timed as
single-cycle paths of the faster clock, which is what the timer does without
an exception. Event counters and sticky flags live in the ``clk`` domain and
are read by the register block as levels. A write to ``CONTROL`` becomes a
``clk``-domain strobe qualified by the registered phase, so it lasts one
``clk`` cycle. There are no asynchronous clocks and no synchronizers on data.

3.1.1 Cluster clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's tree drives the top's 4,151 registers and the ``clk`` pins of
the four engines, behind which each engine has its own tree of 189 to 270 ps
at SS (the engine's views of run E6, written from its sign-off parasitics).
The top's registers that exchange data with an engine must be clocked near
the engine's mean flop arrival (section 9.5.2), so the top's mean arrival is
the arrival at an engine's ``clk`` pin plus the engine's mean insertion. The
engine's mean is bounded at 300 ps (section 9.6). The top's trunk reaches the
engines' pins, up to 250 um from the ``clk`` port, in 300 to 360 ps at SS
with the delay buffers that centre the engines' hold (run C8, global route),
so the top's mean register arrival is bounded at 600 ps at SS. Runs C7 and
C8 placed it at 534 and 531 ps at the global route.

The ports give the same figure from the other side. Every port delay counts
from the mean arrival (section 9.3), so the chip's tree takes up the
insertion itself. The port's reference register takes the late derate and the
capturing register the early one, however, which costs up to 10% of the mean
insertion from the inside share of each input. At 600 ps that is 60 ps of the
ingress's 530 ps (570 ps less 40 ps of uncertainty). Run C5 needed 469 ps of
it for the ingress logic (20.0 ps of slack at a mean of 413 ps), which leaves
the 60 ps.

Skew between the top's own registers has no bound of its own, because
sign-off times every path between them with propagated clocks, and hold
repair pays for it. The registers on port paths are held within 5% of the
period of the mean by sign-off. The bounds are listed below.

=======================================  ======  ==========
Figure                                   Corner  Bound (ps)
=======================================  ======  ==========
Mean clock arrival at the top's flops    SS      600
Port registers, farthest from the mean   every   62.5
Clock slew at a register                 TT      60
=======================================  ======  ==========

3.2 Resets
----------

The core reset ``rst_n`` and the AXI reset ``axi_rst_n`` each enter a reset
synchronizer ``spgemm_reset_sync`` (two ``DFFASRHQNx1_ASAP7_75t_L`` flops,
asynchronous assertion, synchronous deassertion). The core synchronizer runs
on ``clk`` and the AXI synchronizer on ``axi_clk``. Every other flop is a scan
flop. Control flops have a synchronous reset. Data registers that a valid
flag qualifies have none, and neither has the divider's phase flop. The engines receive a registered copy of
the core reset, which each engine registers once more at its pin.

In shift mode ``test_mode`` bypasses both synchronizers (section 3.3). The
test procedure then holds ``rst_n`` and ``axi_rst_n`` high for the whole
shift, so no reset edge reaches a flop while the chains shift. The shift
constraints hold both inputs at 1 for that reason, and carry no removal or
recovery check on them.

Every handshake output (``in_ready``, ``out_valid`` and the AXI ready and
valid outputs) is ANDed with its domain's synchronized reset after its flop.
A transfer therefore cannot complete at the edge at which its domain enters
reset.

The minimum reset lengths are given in the Interface Specification, section
3.3. They follow from the deepest register behind each reset. The deepest
flop behind ``rst_n`` is inside an engine, behind the top's registered copy
and the engine's pin register, and is reset at the third ``clk`` edge of the
reset. At deassertion the engines leave reset at the fourth ``clk`` edge after
``rst_n`` rises (two synchronizer stages, the copy and the pin register), and
``in_ready`` rises at the same edge. An AXI-domain flop is reset at the first
``axi_clk`` edge of the reset, which comes within two ``clk`` cycles. The
eight ``clk`` cycles of each minimum length cover these chains with margin.

3.3 Modes
---------

The design has two modes, ``func`` and ``shift``. In shift mode ``scan_en``
and ``test_mode`` are 1. ``scan_en`` selects the scan input of every flop and
drives the test enable of every clock gate. ``test_mode`` holds the divider's
gate open, so ``axi_clk`` follows ``clk``, and bypasses both reset
synchronizers, so the reset ports act on the flops directly. ``rst_n`` and
``axi_rst_n`` are held high throughout shift mode. In functional mode
``scan_en`` and ``test_mode`` are 0.

4. Engine
=========

4.1 Memories
------------

The engine computes one tile pair at a time from tiles held in its SRAMs. Its
memories are listed below. The value and mask SRAMs are single-port, with read
data one cycle after ``ce_in``. The accumulators are 1R1W register files with
a bit write mask.

==================  =================  ==============  =================================
Instance            Macro              Size (um)       Contents
==================  =================  ==============  =================================
``u_a_values``      fakeram7_64x256    33.25 x 46.80   A rows at ``{slot, row}``,
                                                       16 BF16 each
``u_b_values``      fakeram7_64x256    33.25 x 46.80   B columns at ``{slot, column}``
``u_a_masks``       fakeram7_64x21     5.51 x 11.20    ``{count[4:0], mask[15:0]}``
                                                       per A row
``u_b_masks``       fakeram7_64x21     5.51 x 11.20    The same per B column
``u_acc``, one per  fakeregfile_64x64  8.36 x 28.00    Two output tiles of the lane,
lane's merge                                           two FP32 values per word
==================  =================  ==============  =================================

The accumulator word address is ``{tile, row[3:0], column_slot[1]}`` and
``column_slot[0]`` selects the half (bits 31:0 or 63:32), which is written
under the write mask. Each memory sits behind its project wrapper
(``spgemm_sram_64x256``, ``spgemm_sram_64x21``, ``spgemm_regfile_64x64``).

The count field of the mask words is a known weakness. Ingress writes
``count[4:0]``, the popcount of the mask, beside every row and column mask
(section 4.9), but nothing reads it, because the lanes take their operand
offsets from prefix popcounts of the masks themselves (section 4.3). Its
logic serves no function, and its mutant survives at the ports (run B3). It
stays unread in the frozen design, because the RTL is frozen (section 13) and
the count costs only its popcount logic and five bits of a word that the
64x21 macro has anyway. The popcount logic is 69 cells of 8.3 um2 in the
engine's synthesized netlist of runs E4 to E6, counted by name as the cells
whose every load lies in the fan-in of the five count bits of the mask SRAMs'
write data. A later revision may read the count to skip an empty row step or
to check a row's packed length.

4.2 Lanes and column map
------------------------

Each lane owns a set of output columns and computes one of them at a time.
The columns of a lane are taken in turn as column slots. With the planned four
lanes, lane ``L`` owns columns ``2L``, ``2L+1``, ``2L+8`` and ``2L+9``, in
that order of column slot. One read of the four accumulators at address
``{tile, r, h}`` then returns columns ``8h`` to ``8h+7`` of row ``r`` in
natural order, which is one output beat.

Lane counts of three to five are accepted after trial synthesis. The table
below gives the column of lane ``L`` in column slot ``cs`` for each
count and what the count costs.

===========================  ==================  =======================  ==================
Item                         3 lanes             4 lanes                  5 lanes
===========================  ==================  =======================  ==================
Column in slot ``cs``        ``3cs + L``,        ``2L + cs[0] + 8cs[1]``  ``5cs + L``,
                             below 16                                     below 16
Column slots                 6                   4                        4
Row steps per tile pair      96                  64                       64
Dense tile pair (cycles)     1,536               1,024                    1,024
Accumulator words per lane   96                  64                       64
for two tiles
Accumulator reads per        3                   2                        2
output row (two beats)
Lane use on dense tiles      89%                 100%                     80%
===========================  ==================  =======================  ==================

With five lanes a dense pair still needs four column slots, because one lane
holds four of the 16 columns, so the fifth lane adds area and no throughput.
Its drain also has to hold two columns of the first read of a row for the
second beat. With three lanes a dense pair takes 1,536 cycles, above the
throughput goal of section 11, and two output tiles need 96 words per lane,
more than the 64 words of ``fakeregfile_64x64``. The design is therefore
specified for four lanes (parameter ``LANES = 4``), and the rest of this
document assumes it.

4.3 Lane pipeline
-----------------

The stages of a lane are listed below. Stage 1 is a loop that must close in
one cycle, and stages 5 and 6 form a loop that must close in two.

=====  ========================================================================
Stage  Work
=====  ========================================================================
1      Find the lowest set bit of the remaining AND mask and clear it, and flag
       the last product of the element (the one-cycle loop)
2      Prefix popcounts of the A row mask and of the B column mask below that
       bit, which give both operand offsets
3      Gather the two BF16 operands with 16:1 selects of 16 bits, from the A
       ring entry and the lane's B buffer
4      BF16 multiply (sign, exponent sum, exact 8x8 significand product)
5      Align and add into one of two interleaved partial sums
6      Normalize the sum back into the partial sum (two-cycle loop with 5)
=====  ========================================================================

Each product carries its A ring entry number and its B buffer select through
stages 1 to 3. Products alternate between the two partial sums, so each sum
receives a product every second cycle and its two-cycle loop keeps up with one
product per cycle.

One cycle leaves about 1,095 ps of logic and wire at the slow corner
(1,250 ps less 40 ps of uncertainty and about 60 ps of flop overhead, divided
by the 1.05 derate). That is about 44 simple gates at 25 ps, or about 20
levels of full adders or 2:1 selects at 55 ps. These are estimates from
typical gate delays, to be replaced by the placed timing.

4.4 Row sequencing
------------------

Work on a tile pair runs in 64 row steps. The outer loop takes the column
slots 0 to 3 and the inner loop the A rows 0 to 15. In row step ``(cs, r)``
lane ``L`` computes element ``(r, c)`` of its column ``c`` in slot ``cs``. It
ANDs the A row mask with its B column mask and steps through the set bits,
one product a cycle. A row step lasts as many cycles as the largest count of
products among the lanes, and at least one cycle, since a lane with no
products still sends one token so that its merge can write or skip the
element.

The row sequencer starts the next row step in the cycle after every lane has
issued its last product. The next row step's AND masks are formed a cycle
ahead from the next ring entry and each lane's B column mask. The single-cycle
loop then holds only the last-product detection, an AND across the four lanes
and the load of the new masks. Column slots and tile pairs follow each other
in the same way, so a dense pair takes 64 x 16 = 1,024 cycles and an empty
row step one cycle.

COMPUTE commands wait in a command queue of four entries. A command beat is
made visible to the sequencer only once every earlier write has reached its
SRAM, so a COMPUTE sees every LOAD taken before it. When a COMPUTE finishes
its last row step, its slots are no longer read and the engine pulses
``status[1]`` (retire). The sequencer holds a row step back when a lane's
merge queue could overflow, and holds a COMPUTE with First back while both
output tiles are full (``status[3]``).

4.5 A row ring
--------------

The A row buffer is a ring of three entries, each holding a 256-bit value row
and its mask word. It is read two rows ahead and is fanned out to the four
lanes' A gathers beside the value SRAMs. While row step ``r`` uses entry
``r mod 3``, the next entry already holds row ``r+1`` and the third is
refilled with row ``r+2`` once the last gather of its previous row has passed
stage 3.

A row is therefore read from SRAM at least one row step before it is needed.
In a dense pair this leaves a read window of about 32 cycles (two row steps),
which absorbs a 16-cycle LOAD burst that takes the SRAM ports with write
priority. With two entries, one-product row steps would run at two in three
cycles. The ring entries sit behind a clock gate, because they are wide and
loaded at most once a row step.

4.6 B column buffers
--------------------

Each lane holds its current B column and prefetches its next one (2 x 256
bits and their masks). The next column is read from ``u_b_values`` and
``u_b_masks`` while the current column slot runs, which takes four reads of
each SRAM per column slot for the four lanes. A column slot of a dense pair
lasts 256 cycles. The buffers sit behind a clock gate.

4.7 Merge
---------

At the end of each row step a lane hands its element to its merge through a
short queue. The merge reads the element's stored value, adds it to the two
partial sums, rounds once to FP32 and writes the word half back under the
write mask. On a pair with First the previous value is zero and the read can
be skipped. On a later pair an element with no products keeps its stored
value and is not merged.

The queue is deep enough that a dense row step never stalls for a drain. At
one element a lane every 16 cycles, a drain of 32 read cycles lets about two
elements a lane arrive, on top of the elements in flight between stage 1 and
the queue. With one-cycle row steps the queue fills during a drain and the
sequencer waits, which the throughput goal allows.

A queued merge is held while a merge of the same element (same address and
half) is between its read and its write. Two merges of one element are
normally a tile pair apart, but a long drain can queue them back to back, and
without the hold the second would read the value before the first has written
it. An assertion in the merge checks that no read of an address issues while a
write of the same element is pending.

A merge that stores a NaN sets the engine's sticky ``status[4]``.

4.8 Drain
---------

Once the collector grants an engine its output packet, the engine's drain
sends the header beat against the first credit and one value beat against
each later credit. Value beat ``2r + h`` is one read of the four accumulators
at ``{tile, r, h}``, placed side by side. The drain reads only in cycles in
which it holds a credit, and it then has priority over merges, which wait in
their queues. ``res_last`` marks value beat 31. A tile is free once its last
word has been read. With credits arriving every cycle the drain holds the
read ports for 32 consecutive cycles.

4.9 Ingress write path
----------------------

Every engine input is registered at the pin. A value beat writes its value
word (the 256 bits as received) and its mask word in the same cycle. The mask
word is ``{count, mask}``, with the mask from bits 255:240 and its popcount,
or all ones and 16 for a full row. Ingress writes take priority over reads on
the single-port SRAMs, and a read that loses retries in a later cycle. The
write reaches the SRAM at the edge given in section 5.2.

4.10 Status
-----------

The status port is a plain vector of flops at the engine pins, with the bits
of the Interface Specification, section 8.3. The top registers it on the spine
and reads all eight bits into ``ENGINE_STATUS``. Bits 7 and 6 are spare and
driven low in the frozen RTL. The changes of sections 14 and 15 turn them
into flags.

5. Top Level
============

5.1 Dispatcher
--------------

The dispatcher registers every ingress input at the north edge, decodes the
header and steers each beat to its engine through one spine register set per
engine. It keeps the state of every slot of every engine (Empty, Loaded,
Release pending), the free command entries of each engine, and whether each
engine has a tile open. A small in-order list of the COMPUTEs sent to each
engine tells the dispatcher which slots a retire releases. Malformed packets are dropped
up to ``in_last`` and counted, as the Interface Specification, section 4.6
gives.

The decision for the beat after a header is made from the header while it is
on the port, into the ``in_ready`` flop. That path has 530 ps at the slow
corner (1,250 ps less the 680 ps outside budget and 40 ps of uncertainty),
for the input buffers, the decode against the slot and credit state, and the
flop's setup. ``in_ready`` and every egress output come from flops, gated only
by the reset.

5.2 Ingress latency
-------------------

A value beat passes the registers below on its way to the SRAMs of its engine.
The edges are counted from the edge at which the beat is taken.

=====  ==========================================================
Edge   Stage
=====  ==========================================================
0      Cluster port register at the north edge
1      Decode register
2      Spine register of the engine
3      Engine pin register
4      SRAM write (mask word formed from the pin register)
=====  ==========================================================

The bound is six cycles, so two cycles are left as margin.

5.3 Collector and credits
-------------------------

There is no ready signal between the spine and an engine. The collector holds
the only credit count for its egress FIFO, which is the free entries less the
credits outstanding. It grants one engine at a time, in turn after the engine
granted last, and sends the granted engine one credit per beat, 33 for a
packet, while the count allows. It inserts the engine number into the header
and grants the next engine only once the current packet's last beat has
arrived.

The FIFO holds at least as many beats as the credit round trip, so a packet
streams at one beat a cycle while ``out_ready`` is high. The round trip runs
through the collector's credit register, the spine register, the engine's pin
register, the accumulator read, the engine's output register and the spine
register back into the FIFO. ``CONFIG`` reports the depth. The FIFO feeds the
registered egress port at the south edge.

5.4 AXI block
-------------

The AXI4-Lite block holds the registers of the Interface Specification,
section 10, in the ``axi_clk`` domain. It serves one write and one read at a
time. Registers of the core domain are read as levels at ``axi_clk`` edges,
which are ``clk`` edges, so these are synchronous paths. A write to
``CONTROL`` produces the one-cycle strobe of section 3.1.

5.5 Clock divider and reset synchronizers
-----------------------------------------

The divider of section 3.1 and the two reset synchronizers of section 3.2 sit
in the north band, where ``clk``, ``axi_phase`` and the resets enter. The
clock then runs down the spine to the engines' ``clk`` pins.

6. Ports
========

The port groups are summarized below. Every port is defined in the Interface
Specification, in the section named.

====================  ================================================  ===========  =======
Group                 Ports                                             Clock        Section
====================  ================================================  ===========  =======
Ingress               ``in_valid``, ``in_ready``, ``in_data[255:0]``,   ``clk``      2, 4
                      ``in_last``
Egress                ``out_valid``, ``out_ready``,                     ``clk``      2, 5
                      ``out_data[255:0]``, ``out_last``
AXI4-Lite             ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``,        ``axi_clk``  2, 10
                      ``s_axi_ar*``, ``s_axi_r*``
Clock, phase, resets  ``clk``, ``axi_phase``, ``rst_n``, ``axi_rst_n``                3
Test                  ``scan_en``, ``test_mode``, ``scan_in[19:0]``,    ``clk``      2
                      ``scan_out[19:0]``
Engine                ``wr_*``, ``res_*``, ``status[7:0]``, ``clk``,    ``clk``      8
                      ``rst_n`` and the test ports
====================  ================================================  ===========  =======

7. Floorplan
============

7.1 Engine core and die
-----------------------

The engine is a rectangle of about 1.4:1, tall along the spine. Its
utilization is standard-cell area after scan replacement over core area less
macro area, at floorplan, and starts at 56%. The first estimate is 4,300 um2
of cells, about 0.154 um2 a cell for the 28,000 cells of section 10. The macro
area is summed below.

=================  =====  ===============  ===========
Macro              Count  Size (um)        Area (um2)
=================  =====  ===============  ===========
fakeram7_64x256    2      33.25 x 46.80    3,112.2
fakeram7_64x21     2      5.51 x 11.20     123.4
fakeregfile_64x64  4      8.36 x 28.00     936.3
Total              8                       4,171.9
=================  =====  ===============  ===========

The core follows from these figures in three steps.

* The free area is 4,300 / 0.56 = 7,678.6 um2, so the core area is
  7,678.6 + 4,171.9 = 11,850.5 um2.
* At 1.4:1 the width is sqrt(11,850.5 / 1.4) = 92.0 um and the height
  1.4 x 92.0 = 128.8 um, taken as 92 x 129 um.
* The rounded core leaves 92 x 129 - 4,172 = 7,696 um2 free, and
  4,300 / 7,696 = 55.9%.

The die adds about 0.4 um a side for the block ring, which gives 92.8 x
129.8 um. The flow rounds the core to whole rows (0.27 um) and sites
(0.054 um). The outline is set again from the first synthesized netlist and
is frozen at RTL freeze (section 13).

The first synthesized netlist set the outline again. It has about 7,830 um2 of
cells after scan replacement, against the estimate of 4,300 um2 (section 10),
and the floorplan follows from it as below (runs E1 and E3).

* The free area is 7,834 / 0.558 = 14,040 um2, so the core area is
  14,040 + 4,172 = 18,212 um2.
* At 1.4:1 the core is 113.940 x 159.840 um, on whole rows and sites.
* With margins of 0.432 um in x and 0.540 um in y the die is
  114.804 x 160.920 um.

The cell estimate includes the hold repair at the macro inputs. The macros'
typical views ask 50 ps of hold on each input, 55 ps with the 10% derate, and
65 ps with the 10 ps of hold uncertainty. A driving scan flop gives about
30 ps at the fast corner, which leaves about 35 ps plus any clock skew between
the flop and the macro. At 12 to 17 ps a delay cell that is three cells with
no skew and up to five with 20 ps of skew. The engine has 1,154 macro inputs
(2 x 264 + 2 x 29 + 4 x 142), so five cells an input is 5,770 cells of
0.058 um2 (HB1xp67), 337 um2 or 4.4 points of utilization.

7.2 Engine arrangement
----------------------

The engine in R0 stands left of the spine with its pins on its east edge. The
value SRAMs are stacked against the west edge and mirrored (MY), so that their
pins, which are on the left edge of the LEF on M4, face east. The mask SRAMs
stand on the west edge at the ends of the stack, A masks next to A values and
B masks next to B values, also facing east. The stack is 2 x 11.2 + 2 x 46.8
= 116.0 um of the 129 um height.

The A row ring, the B column buffers and the gathers sit in a band along the
value SRAMs' pin edge. The hold cells of the value SRAM inputs take part of
that band. Five cells for each of the 264 inputs of one value SRAM are 77 um2
along its 46.8 um edge, which is 1.6 um of depth at full density and about
3.3 um at 50%. The lanes lie east of the band, lanes 0 and 1 in the north half
and lanes 2 and 3 in the south half. Each lane's accumulator stands on the
north or south edge next to its lane, with its pins toward it. A band about
8 um deep along the east edge holds the port registers.

The macros are placed by these rules:

* Every macro is flush with a core edge, to avoid strips of rows between a
  macro and the edge that are too short for a tap cell.
* Macros lie on the placement grid, do not overlap, and keep a halo free of
  cells except the hold cells at their pin edges.
* No macro enters the port band.
* Every macro is oriented with its pin edge toward the logic it serves.

The SRAMs are clocked from the register tree, not from a separate macro tree,
so that their clock arrival matches the flops that drive them. The first
placement and its congestion map settle the positions within these rules.

7.3 Engine pins
---------------

Every engine signal pin is on the spine-facing edge, on M4 and M6, which are
horizontal layers. The pin groups are listed below, with their position along
the edge. The mirrored engines keep the same order from north to south,
because MY changes only the x coordinate.

========================================  =====  ==========================
Group                                     Pins   Position on the edge
========================================  =====  ==========================
``wr_valid``, ``wr_op``, ``wr_addr``,     266    Upper half
``wr_full``, ``wr_data``
``res_credit``, ``res_valid``,            259    Lower half
``res_last``, ``res_data``
``status``                                8      Middle
``clk``, ``rst_n``                        2      Middle, ``clk`` at the centre
``scan_en``, ``test_mode``, ``scan_in``,  10     Middle
``scan_out``
Total                                     545
========================================  =====  ==========================

The 266 ``wr_`` pins on about 65 um of edge, split over the two layers, are
about 0.49 um apart on each layer, which is about ten M4 tracks or eight M6
tracks.

7.4 Cluster outline
-------------------

The cluster places the engines as two mirrored pairs on either side of a
vertical spine. The engines on the west side are in R0 and those on the east
side are mirrored about the vertical axis (MY). Between the north and the
south engine of a side runs a plain channel of 6 um (at most 10 um is
allowed). A band along the north edge holds the ingress decoder, the AXI
block, the clock divider and the reset synchronizers, and a band along the
south edge holds the collector and the egress FIFO.

The outline follows from the engine die, a spine of 24 um and bands of
12 um.

* The width is 2 x 92.8 + 24 = 209.6 um.
* The height is 2 x 129.8 + 6 + 2 x 12 = 289.6 um.
* The ratio is 289.6 / 209.6 = 1.38, tall along the spine, and the area is
  60,700 um2.

With the engine die of section 7.1 as synthesized, a spine of 23.976 um, a
channel of 5.928 um and bands of 12.096 and 12.216 um, the outline becomes
the following (run C2). The table of positions below keeps the first
estimate, and the floorplan script derives the positions from the engine die
in the same way.

* The width is 2 x 114.804 + 23.976 = 253.584 um.
* The height is 2 x 160.920 + 5.928 + 12.096 + 12.216 = 352.080 um.
* The ratio is 352.080 / 253.584 = 1.39.

The engines are placed as follows, with the origin at the south-west corner of
the cluster.

=============  ==========  ===========  ========================
Instance       Position    Orientation  Lower-left corner (um)
=============  ==========  ===========  ========================
``u_engine0``  north-west  R0           (0.0, 147.8)
``u_engine1``  south-west  R0           (0.0, 12.0)
``u_engine2``  north-east  MY           (116.8, 147.8)
``u_engine3``  south-east  MY           (116.8, 12.0)
=============  ==========  ===========  ========================

The spine runs from x = 92.8 to 116.8 um and the channels from y = 141.8 to
147.8 um. The cluster outline is frozen with the engine's.

7.5 Cluster pins and spine
--------------------------

The ingress, AXI, clock, phase, reset and test inputs enter on the north edge,
and the egress and ``scan_out`` leave on the south edge, both over the spine.
The pins are on M5 and M7, the vertical layers. The north edge has 397 pins
(259 ingress, 112 AXI, four clock, phase and reset pins and 22 test inputs)
and the south edge 279 (259 egress and 20 scan outputs). Every second track
of M5 and M7 over the 24 um spine gives 437 places, so the north pins are
spread over about 48 um centred on the spine, at every fourth track.

The spine carries the ingress buses down to the engines and the result buses
down to the collector. The 24 um spine offers about 875 vertical tracks (500
on M5 and 375 on M7) before the M7 power straps. The decode register feeds
all four spine register sets, so each of its 266 ingress nets is one net with
four loads. The result buses are four sets of 259 nets. Beside the south
engines all four result buses pass, which is about 1,040 nets, more than the
spine's tracks. The cluster therefore routes part of them on M7 over the
engines' spine-side edges, which the engines leave free, or selects the two
north engines' buses onto one bus in the spine beside the channel (the
collector grants one engine at a time), which brings the largest cut to about
780 nets. The cluster floorplan run decides between the two. These track
counts are estimates from the layer pitches.

7.6 Frozen outlines and pins
----------------------------

The RTL is frozen as it stands at commit f808f98, its last change. After
freeze an RTL change needs a reason from a report, a review or a failing
test, and a late change to the engine is made as an ECO on its frozen
database. The outlines, the engine positions and the engine pins below are
frozen with the RTL and are those of the routed runs E5 and C4. Line and
branch coverage join CI at freeze.

The frozen outlines are given in the table below.

=============  ====================  =========  ====================
Level          Die (um)              Ratio      Area (um2)
=============  ====================  =========  ====================
Engine         114.804 x 160.920     1.40       18,474
Cluster        253.584 x 352.080     1.39       89,282
=============  ====================  =========  ====================

The engines stand in the cluster as follows, with the origin at the
south-west corner of the cluster.

=============  ===========  ========================
Instance       Orientation  Lower-left corner (um)
=============  ===========  ========================
``u_engine0``  R0           (0.000, 178.944)
``u_engine1``  R0           (0.000, 12.096)
``u_engine2``  MY           (138.780, 178.944)
``u_engine3``  MY           (138.780, 12.096)
=============  ===========  ========================

The position and layer of each of the 545 engine pins is listed in
``doc/engine_pins.csv``, which ``make doc/engine_pins.csv`` writes from the
engine's final database. Every pin lies on the east edge of the engine in R0,
274 on M4 and 271 on M6.

The cluster's own 676 signal pins are frozen from release 1.1 on, because
the cluster is placed 32 times and its pins meet the fabric routers above
and below it. The frozen positions and layers are those of release 1.0,
listed in ``doc/cluster_pins.csv`` (397 on the north edge and 279 on the
south edge, on M5 and M7), which ``make doc/cluster_pins.csv`` writes from
the cluster's final database. Every later configuration of the cluster
keeps ``pins`` and ``pin_order`` in its frozen table, so that the sign-off
command compares the pins with the released layout.

8. Power
========

8.1 Grid
--------

The engine uses M1 to M6. Its standard-cell rails are on M1, its straps on M5
and M6, and its supply pins are its M6 straps. The macros' M4 supply pins are
joined by the M5 straps that cross them. The top builds its grid on M7, M8
and M9. Its M7 straps join the engines' M6 pins where they cross, and reach
down to the rails of the top's own rows in the spine and the bands. The bumps
land on the M9 straps. The top's straps are listed below. Each pitch holds
one VDD and one VSS strap.

=====  ==========  ==========  ============  ==========  =====================================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Joined to the layer below by
=====  ==========  ==========  ============  ==========  =====================================
M7     vertical    0.544       0.256         10.8        Stacks to the M2 rails and V6 arrays
                                                         on the engines' M6 pins, cuts 78 nm
                                                         apart
M8     horizontal  1.6         1.0           5.4         V7 arrays, cuts 78 nm apart
M9     vertical    1.6         1.0           5.4         V8 arrays, cuts 114 nm apart
=====  ==========  ==========  ============  ==========  =====================================

The cut pitches keep the V6 and V7 cuts 46 nm apart, against the 45 nm of the
sign-off deck, and the V8 cuts clear of the wide-wire rules of M8 and M9.
Straps wider than 1 um need 1 um of spacing on M8 and M9, which sets the
5.4 um pitch for 1.6 um straps.

8.2 Drop budget
---------------

The static IR-drop limit is 3% per rail, 21 mV at the typical corner of
0.7 V. Because the drops of the two levels add, it is shared out as below.

=======  ======  ========  ========================================================
Level    Share   At 0.7 V  Current it carries
=======  ======  ========  ========================================================
Engine   0.75%   5.25 mV   Its own, from its M6 pins down to its cells and macros
Cluster  2.25%   15.75 mV  All of the cluster's, from the bumps to the engine pins
                           and the top's cells
=======  ======  ========  ========================================================

The top takes the larger share because it carries four engines' current over
the longer path.

8.2.1 Grid sizing
~~~~~~~~~~~~~~~~~

Each engine draws 60.7 mW (section 8.4), or 86.7 mA at 0.7 V, and the four
draw 347 mA. The top's own cells add under 3 mW. With 35 bumps a rail
(section 8.3) each bump carries about 10 mA. The sign-off analysis draws an
engine's current at the nodes of its M6 straps on the engine's vertical centre
line, so the current enters each engine through the M7 straps next to that
line, fed by the M8 and M9 straps from the nearest bumps. In run C5, with all
three layers at a 10.8 um pitch, the largest currents (7.3 mA) flowed in M8
and M9 beside the feed points, and the drop was worst at the engines' centres.
The drop is therefore set by the number of straps under each bump pad and by
the M8 and M9 paths to the engines' centre lines. At a 5.4 um pitch each
16 um pad covers three straps of its rail, where it covered one or two.

The estimates below were made on the grid alone (``flow/cluster/grid_drop.tcl``,
run C6), with the sign-off analysis's sheet and cut resistances, each engine at
60.7 mW at its M6 pins, and the feed points of section 8.3. The first row
equals sign-off run C5 (2.475% and 2.444%) to 0.01%.

================================  ===========  ==========  ==========
Grid                              Feed points  VDD drop    VSS drop
                                  a rail
================================  ===========  ==========  ==========
M7, M8 and M9 at 10.8 um (C5)     147, 168     2.47%       2.44%
M7 at 5.4 um                      147, 168     2.30%       2.26%
M8 and M9 at 5.4 um (chosen)      315          1.59%       1.57%
M7, M8 and M9 at 5.4 um           315          1.46%       1.43%
================================  ===========  ==========  ==========

M7 stays at 10.8 um, because a denser M7 gains 0.13% but doubles the via
stacks onto the rails of the spine, where the ingress and write buses are
routed. The chosen grid leaves 0.66% of the top's share for the top's cells,
extraction and a rise in the engines' power of up to 40%. The drops of both
levels and their sum are judged against this section by ``make
check-measures-ir`` on the two sign-off reports.

8.3 Macro power and bumps
-------------------------

For IR analysis each macro adds the power below.

=================  =============  ==========  ===========
Macro              Power (mW)     Per engine  Per cluster
=================  =============  ==========  ===========
fakeram7_64x256    4.0            8.0         32.0
fakeram7_64x21     0.6            1.2         4.8
fakeregfile_64x64  1.5            6.0         24.0
Total                             15.2        60.8
=================  =============  ==========  ===========

Over the cluster's 0.0607 mm2 the macros give 1.0 W/mm2. The top is fed from
the chip's bumps, VDD and VSS each on a 50 um pitch, with the VSS pattern
offset by 25 um along both axes and every 16 um pad wholly on the die, which
gives 35 bumps a rail over the cluster. Each bump stands as feed points on
every M9 strap of its rail under its pad, at the pad's centre line and 6 um
either side. This is an assumption about the chip, and the integration notes
state it.

8.4 Engine power in the cluster analysis
----------------------------------------

The cluster's IR analysis must carry the engines' power, drawn at their M6
supply pins. The cluster's sign-off configuration therefore has a macro power
entry for ``spgemm_engine`` equal to the engine's signed-off SRAM and cell
power. The engine's sign-off run E6 gives 60.7 mW, of which 42.1 mW is SRAM
power, more than the 15.2 mW of the statement of work because the macros'
Liberty power is counted as well. The entry is 60.7 mW. It rests on the
typical-only SRAM views, so it and the cluster's drop are estimates.

8.5 Where the engine's power goes
---------------------------------

The engine of release 1.1 with the flush flag draws the power below at TT on
the sign-off command's workload (the bench's sustained dense run, with the
activity of the routed netlist's own simulation). The logic power is the
engine's power less its SRAM macros (``power_mw - macro_power_mw``), which
also carry the fixed macro figures of section 8.3. Leakage is counted in
each class. The figures come from ``scripts/power_breakdown.py`` on the
engine's sign-off run in run S4, the clean build of release 1.1 that is
release 1.2's baseline (``runs/excerpts/power_breakdown_s4.rpt``). Run S3
gave the same report to the last digit.

=======================  ======  ==========  =========  ===================
Class                    Cells   Power (mW)  Leakage    Sign-off group
                                             (uW)
=======================  ======  ==========  =========  ===================
Flops                    9,345   7.051       25.6       sequential
Clock tree buffers       718     5.105       34.9       clock
Clock gates              20      0.007       0.1        clock
Logic                    42,596  3.972       50.7       combinational
Repair buffers           3,156   1.266       4.1        combinational
Hold buffers             4,285   0.042       0.4        combinational
Port buffers             540     0.007       0.6        combinational
Spare and tie cells      642     0.001       0.5        combinational
Logic power                      17.451
SRAM macros              8       42.091      1,031.2
Engine                           59.542      1,148.0
=======================  ======  ==========  =========  ===================

The lines that can be attacked are the following.

- Clock tree. Every one of its 718 buffers is ``BUFx12_ASAP7_75t_SL``. The
  517 leaf buffers drive 15.5 loads each on average and draw 4.12 mW, of
  which most is the buffers' own internal power. The upper seven levels
  draw under 1 mW.
- Flops held still. The merge's 3,821 flops draw 3.72 mW. The queue's 2,332
  entry flops (2.19 mW) and the 256 drain word flops (0.25 mW) change in
  fewer than 1% of cycles, but only an enable mux holds them, so each takes
  every clock edge. The stage registers (1,148 flops, 1.19 mW) load every
  cycle, though a merge passes a stage in about one cycle of sixteen in the
  dense workload. Of all 9,281 functional flops, 3,395 change in under 1% of
  cycles while clocked every cycle (3.24 mW). The 20 clock gates of the A
  ring and B buffers hold 3,268 flops off for 99.2% of their cycles.
- Hold buffers. 921 of the 4,285 buffers sit between the ``wr_*`` inputs
  and the ingress registers, and 2,286 on scan paths, 1,773 of them into
  the A ring and B buffer registers. They draw 0.04 mW, since the inputs
  change in few cycles and the scan paths not at all in functional mode,
  but the input ones cost setup on every input path. The worst setup path,
  ``wr_data[207]`` to ``u_ingress.write_values[207]`` at +6.9 ps, carries
  the port buffer and four hold buffers. The ingress registers are clocked
  from 36 ps before the mean arrival (``wr_data[207]`` at SS) to 29 ps
  after it (``wr_data[119]`` at FF), and the late ones need the hold
  buffers against the -5 ps input window.
- Vt. 9.7% of the cells are SLVT, the clock tree among them, and they leak
  82 uW of the standard cells' 117 uW. The engine's leakage is 92% SRAM
  macros.

The top's own logic draws 2.97 mW of the cluster's 245.77 mW, since the
four engines enter its power as fixed entries of 60.7 mW each (section
8.4). Its tree (1.20 mW) is already LVT with ``BUFx4`` leaves, and its 14
clock gates hold 3,525 flops off for 95% of their cycles, so the top's tree
shows none of the engine's waste and keeps its plan
(``runs/excerpts/power_breakdown_cluster_s3.rpt``).

8.6 Power recovery of release 1.2
---------------------------------

Release 1.2's engine is built anew from release 1.1's function and must
drop into release 1.1's cluster slot with the same outline, pins, pin
order and SRAM places and no less slack. Its logic power must be at most
85% of release 1.1's, 14.833 mW, with leakage no higher than 1.148 mW.
Each change below answers one line of section 8.5.

=======================  ==============================================  ===========================
Change                   What it does                                    Line of section 8.5
=======================  ==============================================  ===========================
Merge clock gates        A gate for each queue entry (open in the        Flops held still
                         cycle that writes it), for each stage's data
                         registers (open when a merge enters the
                         stage) and for each lane's drain word
Split clock gates        Each gate with more than 27 registers is        Clock tree depth that the
                         copied, each copy driving one part of its       new gates add
                         group, so that its net is a leaf
LVT tree by level        LVT buffers from ``BUFx4f`` to ``BUFx12f``,     Clock tree, 517 SLVT leaf
                         ``BUFx6f`` at the leaves                        buffers
Input registers early    Not taken: port leaves clocked ahead of the     Hold buffers on inputs
                         mean would break the 30 ps port window, so
                         inputs keep their hold chains (866 buffers,
                         921 in release 1.1)
Vt recovery              SLVT cells with slack swapped to LVT after      Vt
                         routing, in rounds of falling slack
=======================  ==============================================  ===========================

The gates are ``eco/gate_rtl.patch``, applied after the flush flag's
patches. Each gate's enable is the condition under which its registers
load, so every register holds the value that the ungated design would
hold whenever the value is used. A queue entry is read only while it is
occupied, a stage's registers only while the stage is valid, and the drain
word only from the cycle after a drain read returns. An ungated stage
register loaded data in cycles without a merge, which no output reads. The
gates' test enable is ``scan_en``, so every register shifts in shift mode.

In the dense workload a lane pushes one merge every row step of 16 cycles
and its queue has ten entries, so an entry's gate is open in about one
cycle of 160 and a stage's in one of 16. From section 8.5, the gated
flops drew 3.6 mW and the leaf buffers that drive them about 1.6 mW in
release 1.1. The split gates and the LVT tree at the tree stage are given
in run G1.

The routed engine of run G3 (sign-off at TT on the command's workload),
built by the committed flow, draws 11.696 mW of logic power, 67% of
release 1.1's: clock network 2.738 mW, sequential 3.798 mW and
combinational 5.161 mW, with leakage 1.111 mW. Setup is +8.649 ps at SS
and hold +4.603 ps at FF, against +6.894 ps and +3.280 ps in release 1.1.
These figures rest on the typical-only SRAM views and are estimates. Run
G2's engine gave the same power within 0.02 mW, but its detailed route
took up to 5 ps of hold from paths between registers and left inputs at
-1.9 ps at FF, which a hold stage on the routed engine mended with 279
buffers and a second route of 110 minutes. Release 1.2's flow therefore
repairs hold before the route with margins of 10 ps between registers and
6 ps on inputs (the latter only where setup at SS keeps 12 ps), runs the
routed engine's hold stage only where an endpoint that it can buffer is
under 3.5 ps, and lets the finish stage's hold swaps take a capturing
register to RVT where every cell back to the port is RVT already. Its
input registers of ``u_ingress`` are clocked after the port reference at
FF and before it at SS (section 9.5), which is why they limit hold.

9. Timing
=========

9.1 Corners and derates
-----------------------

Timing is closed at the corners below, in both modes, with extracted
parasitics and flat across both levels.

======  ======  ===========  ========================================
Corner  Supply  Temperature  Checks
======  ======  ===========  ========================================
SS      0.63 V  100 C        Setup and hold
FF      0.77 V  0 C          Hold
TT      0.7 V   25 C         Power and IR drop
======  ======  ===========  ========================================

Cells and nets carry 5% of on-chip variation, early and late. Setup
uncertainty is 40 ps and hold uncertainty 10 ps. The cell flavours are LVT
first, so that flops and clock buffers are LVT, with SLVT at most 35% of
cells.

The fakeram and fakeregfile views are typical only, so they carry a 10%
derate at every corner. Their clock-to-output becomes 218 x 1.1 = 240 ps and
their setup and hold 55 ps. Every figure that rests on these views (SRAM read
and write paths, hold repair at the macros, macro power) is an estimate. Long
paths are fixed in the RTL until placed timing at the slow corner is within
about 5% of the period.

9.2 Clocks and exceptions
-------------------------

In functional mode ``clk`` has a period of 1.25 ns and ``axi_clk`` is a
generated clock on the output of the divider's clock gate, with ``clk`` as
master and a period of 2.5 ns. In shift mode ``clk`` has a period of 10 ns and
the gate is open.

The design needs the exceptions below. Each carries its reason in the
constraints. No multicycle path or false path inside one clock is used. One
added later needs a proof or a testbench assertion.

==========================================  ======  ==========================================
Exception                                   Mode    Reason
==========================================  ======  ==========================================
``scan_en`` and ``test_mode`` held at 0     func    Both are static in functional operation
``scan_en`` and ``test_mode`` held at 1     shift   Shift selects scan inputs, opens the clock
                                                    gates and bypasses the reset synchronizers
``rst_n`` and ``axi_rst_n`` bounded by      func    Assertion is asynchronous and deassertion
``set_max_delay`` to the synchronizers,             is resynchronized by two flops, so the
without a hold check                                path needs only a bound on its delay
``rst_n`` and ``axi_rst_n`` held at 1       shift   The test procedure holds both resets
                                                    inactive while the chains shift, and the
                                                    scan shift simulation drives them so
==========================================  ======  ==========================================

9.3 Port reference
------------------

Every port delay of the cluster, the AXI ports included, is referenced to the
mean clock arrival at the registers of its clock (``at_mean_arrival clk`` or
``at_mean_arrival axi_clk``, which adds a reference pin once the tree is
built). The chip's balanced tree delivers the fabric's clock at the same time
as the cluster's register clocks, so the fabric launches at the mean register
arrival. For the AXI ports this is the arrival at the ``axi_clk`` registers,
not the generated clock's source latency at the gate. The constraints derive
the delays this way and the run "constraints (signoff --early)" holds them to
the budgets. The timing report excerpt ``runs/excerpts/cluster_axi_launch.rpt``,
from the cluster's placement, shows the launch at an AXI port equal to the
mean register arrival.

9.4 Cluster port budgets
------------------------

The budgets of the cluster ports are listed below. The outside share belongs
to the fabric and the inside share to the cluster. Every minimum delay is 0.

=============  ==============================  ===========  =======  ======  ===============
Interface      Ports                           Clock        Outside  Inside  Inside less
                                                            (ps)     (ps)    uncertainty (ps)
=============  ==============================  ===========  =======  ======  ===============
Ingress        ``in_*``                        ``clk``      680      570     530
Egress         ``out_*``                       ``clk``      625      625     585
AXI4-Lite      ``s_axi_*``                     ``axi_clk``  1,000    1,500   1,460
Phase          ``axi_phase``                   ``clk``      625      625     585
Test (shift)   every port                      ``clk``      4,000    6,000   5,960
=============  ==============================  ===========  =======  ======  ===============

Inputs see a ``BUFx2_ASAP7_75t_L`` driver and outputs a 10 fF load. In the
wrong ``axi_clk`` phase an AXI input launched at 1.25 ns would arrive at
2.25 ns and leave 210 ps inside, which is why the phase is fixed by
``axi_phase``.

9.5 Engine port budgets
-----------------------

The engine's budget is the same at every pin, so that it holds in R0 and in
MY. Every engine input is captured by a pin register and every output is
driven by one, all in the 8 um port band, so the inside part of a port path
is at most a flop, one buffer and 8 um of wire. Delays count from the mean
clock arrival at the engine's registers (section 9.3). The budgets are
listed below. The minimum is the earliest time, against that mean, at which
the outside may change an input or may require an output to be stable.

===========================================  =====  =======  ======  =======
Ports                                        Mode   Outside  Inside  Minimum
                                                    (ps)     (ps)    (ps)
===========================================  =====  =======  ======  =======
``wr_*``, ``res_credit``, ``rst_n``,         func   1,000    250     -5
``scan_in``
``res_valid``, ``res_last``, ``res_data``,   func   1,000    250     0
``status``, ``scan_out``
Every port                                   shift  4,000    6,000   0
===========================================  =====  =======  ======  =======

``scan_en`` and ``test_mode`` are static in functional mode and carry a
delay of 0. The outside share of 1,000 ps covers the spine register's
clock-to-output, its wire to the pin and the skew between the top's and the
engine's registers. Mirroring changes neither, because the pins face the
spine in both orientations, keep their order along the edge, and the spine
registers sit beside them.

9.5.1 Inside share
~~~~~~~~~~~~~~~~~~

The inside share of 250 ps less 40 ps of setup uncertainty leaves 210 ps at
SS. The slowest input path of run E6 (``wr_data[165]``) spent it as below.

=====================================================  =========
Part of the input path at SS                           Time (ps)
=====================================================  =========
Reference register late against pin register early     40.6
Pin register setup                                     19.3
Port wire and input buffer                             31.4
Three hold buffers                                     101.8
Slack                                                  16.9
=====================================================  =========

The hold buffers are the largest part. At FF the same input needs 19.2 ps
of hold delay even with a minimum of 0: 18.6 ps of on-chip variation
between the reference register early and the pin register late, 10 ps of
hold uncertainty and 4.7 ps of hold time, less 14.1 ps of input buffer. A
``BUFx2_ASAP7_75t_R`` gives 12 to 15 ps at FF and 32 to 36 ps at SS, so
every picosecond of hold delay at FF costs about three at SS.

9.5.2 Minimum delays
~~~~~~~~~~~~~~~~~~~~

The minimum delays follow from the clock arrivals of the cluster's
registers at the other end of each engine pin. Run E8 measured them flat, on
the routed cluster of run C5 with the engine of run E6 and the extracted
parasitics of both, at SS, TT and FF. Arrivals are taken midway between
early and late. The table below gives how far the first cluster register
that launches into an engine input is clocked ahead of the engine's mean
flop arrival.

======  =============  =============  =============  =============
Corner  ``u_engine0``  ``u_engine1``  ``u_engine2``  ``u_engine3``
        R0, north      R0, south      MY, north      MY, south
        (ps)           (ps)           (ps)           (ps)
======  =============  =============  =============  =============
SS      76.6           90.7           80.0           80.1
TT      66.9           75.7           69.3           68.3
FF      62.6           68.4           64.2           63.0
======  =============  =============  =============  =============

Mirroring moves these figures by at most 5.4 ps. The south engines are
clocked later than the north ones, which matters more. One window therefore
serves all four engines.

An engine input may change as early as 68.4 ps before the engine's mean at
FF, with no data delay on the cluster's side. The engine's input paths kept
16.9 ps at SS, which pays for about 5 ps of hold delay at FF. The engine
therefore takes 5 ps, and every input has a minimum of -5 ps. The cluster
owns the rest. It must deliver every engine input no earlier than 5 ps
before the engine's mean flop arrival at every corner. With the cluster tree
of run C5 that is at least 63.4 ps (FF), 70.7 ps (TT) and 85.7 ps (SS) of
clock-to-output, wire and hold delay from the spine register to the engine
pin, or its launching registers clocked that much later. Hold delay costs
the cluster the same three to one at SS, against its 1,000 ps share.

The cluster registers that capture engine outputs were clocked at least
9.3 ps (TT, ``u_engine0``) ahead of the engine's mean at every corner, so an
output may change at the mean and its minimum stays 0. The cluster's own
hold check at its capturing registers covers the rest.

9.6 Engine clock tree
---------------------

The engine's tree is built on its own registers and SRAMs, and its
registers are timed against each other by the engine's sign-off at SS, TT
and FF with propagated clocks and derates. Skew between two internal
registers therefore needs no bound of its own. The cluster sees the tree in
two places only: the mean arrival, which is the reference of every port
delay (section 9.5), and the pin registers, whose spread about that mean
sign-off holds to 5% of the period. The engine's bounds are set on these
two figures, as listed below.

=======================================  ===========  ==========  ===========
Figure                                   Corner       Bound (ps)  Run E6 (ps)
=======================================  ===========  ==========  ===========
Mean clock arrival at the registers      SS           300         260.3
Pin registers, farthest from that mean   every        62.5        19.3
Clock slew at a register                 TT           60          43.4
=======================================  ===========  ==========  ===========

The mean arrival is bounded by the input path of section 9.5.1. The 5%
derates put 10% of the mean arrival between the reference register late and
the pin register early at SS, and 10% of the FF arrival, which is 0.63 of
the SS arrival, into the hold delay at FF. Hold delay costs three times its
FF value at SS, so every picosecond of mean arrival at SS takes 0.29 ps of
the 210 ps. The fixed parts of run E6 were 19.3 ps of setup, 31.4 ps of
port wire and buffer, 14.6 ps of skew between the reference and the pin
register at SS and 2.2 ps at FF, and a hold delay at FF of 5.6 ps before
variation (4.7 ps hold time, 10 ps uncertainty and the 5 ps share, less
14.1 ps of input buffer). Hold repair adds whole buffers, so one
``BUFx2_ASAP7_75t_R`` (35 ps at SS) is kept in reserve. That leaves

    210 - 19.3 - 31.4 - 14.6 - 3 x (2.2 + 5.6) - 35 = 86.3 ps

for 0.29 ps a picosecond of mean arrival, about 300 ps at SS.

The latest register and the skew over all registers are not bounded. In
run E6 they were 328.9 ps and 73.7 ps, at gated branches that carry no
port path. The leaf clusters of the tree are at most 16 registers and 20 um
across. With the builder's own choice of up to 50 um, a leaf of six
registers spread over 23 x 59 um reached 60.1 ps of slew at TT (run E7).

10. Sizes
=========

The planned sizes are below. The ``cells`` limit of each level is twice its
estimate, so it bounds the count without setting it.

==================  ====================  ===========  ======  =========
Level               Own cells (estimate)  Cells limit  Macros  Instances
==================  ====================  ===========  ======  =========
``spgemm_engine``   28,000                56,000       8       4
``spgemm_cluster``  16,000                32,000       0       1
Cluster total       128,000                            32
==================  ====================  ===========  ======  =========

The first synthesis gave 64,002 engine cells and 13,293 cells of the top's
own (run E1 and C2). The engine is about twice its estimate because every
partial sum is normalized after each addition and each lane's merge holds a
queue of extended values. Three lanes would miss the dense-pair goal and five
add no throughput (section 4.2), so ``LANES`` stays at 4 and the estimate is
corrected: placed, the cluster holds 4 x 55,454 + 14,317 = 236,133 cells.

The plan's cluster total was 4 x 28,000 + 16,000 = 128,000 cells. The engine's
estimate includes up to about 5,800 hold delay cells (section 7.1). At the
engine's average cell size the top's 16,000 cells need about 2,500 um2, in
the spine and bands of about 11,400 um2.

11. Throughput
==============

A dense tile pair has 16 nonzeros in every row and column, so each of the 64
row steps lasts 16 cycles and a pair takes 64 x 16 = 1,024 cycles per engine,
one product per lane per cycle. Loads into free slots during a dense pair cost
no cycle (section 4.5), and a dense row step never stalls for a drain (section
4.7). With K = 1 each engine sends 33 egress beats per 1,024 cycles, and the
four engines use 4 x 33 / 1,024 = 13% of the egress stream. A pair with two
fresh tiles takes 2 x 17 + 1 = 35 ingress beats, 14% of the ingress stream
for four engines.

The top-level testbench runs a sustained dense workload with every engine
busy (run ``+test=workload``) and prints ``FIGURE dense_pair_cycles X``. The
figure is the steady-state interval between successive output packets of one
engine divided by the tile pairs between them, for the worst engine. The
sign-off reads it as ``bench_dense_pair_cycles``, and the goal is at most
1,024. Every engine gave 1,024 in run S2, on the frozen RTL and with the
late change.

12. Scan
========

Every flop except the reset synchronizers' is a scan flop (``SDFHx1``), and
every clock gate is an ICG with its test enable on ``scan_en``. The scan ports
are declared in the RTL with the outputs tied low, and the chains are stitched
by location after placement. The chains are listed below.

===============  ========================  ==================================
Chains           Owner                     Ports
===============  ========================  ==================================
0 to 3           Top                       ``scan_in[3:0]``, ``scan_out[3:0]``
4e+4 to 4e+7     Engine ``e`` (0 to 3)     Engine ``scan_in[3:0]``,
                                           ``scan_out[3:0]``
===============  ========================  ==================================

``SDFHx1`` has only a QN output, so each stage inverts and a chain's output is
its input inverted once per stage. The shift simulation expects that parity.
Each engine's flops are split into four chains of equal length, within one
flop. The reset synchronizers' flops have an asynchronous reset and no scan
twin, so they are left out of the chains, and no chain ends on a
synchronizer's first stage. A chain does not pass between the ``axi_clk``
branch and the ``clk`` branch without a lockup latch (``DLLx1``). Shift runs
at 100 MHz with the budgets of section 9.4, with ``rst_n`` and ``axi_rst_n``
held high, and the shift simulation drives them so.

13. RTL Freeze
==============

RTL freeze is declared. The RTL is frozen as it stands at commit f808f98,
with the testbench passing on it (run B1) and the first synthesis of the
engine (run E1), which confirmed four lanes and set the outline. Freeze fixed
the items below, which section 7.6 gives in full.

* The RTL of both levels.
* The engine outline, 114.804 x 160.920 um, and the position and layer of
  each of its 545 pins.
* The cluster outline, 253.584 x 352.080 um, and the position and
  orientation of each engine in it.
* From release 1.1 on, the position and layer of each of the cluster's 676
  pins, as release 1.0 placed them.

Both outlines are goals of the locked limits (die area at most 18,474.3 um2
for the engine and 89,281.9 um2 for the cluster). Line and branch coverage
joined CI at freeze.

After freeze an RTL change needs a reason from a report, a review or a
failing test. A late change to the engine is made only as an ECO on the
frozen engine database (section 14) or, from release 1.1 on, as a
metal-only change on the spare cells of the released layout (section
15), with the outline, the pin positions and the SRAM placement held, and
its own sign-off configuration checks them. The cells, clock tree, grid and
routing inside the frozen outlines may still change through the flows of
both levels.

14. Late Change (ECO)
=====================

14.1 Function
-------------

After closure the frozen engine takes one late change, in the output path of
each lane's merge and in one bit of its status register. The frozen RTL stays
as it is, and the change exists as the patch of section 14.2. Its rules at the
ports are given in the Interface Specification, section 11, and are repeated
here for the structure that carries them.

* Flush to zero. The merge rounds ``r`` to FP32 as before. When the rounded
  encoding is subnormal (exponent field 0, fraction not 0), the fraction is
  cleared and the sign kept, so ``0x00000000`` or ``0x80000000`` is written.
  A carry into bit 23 gives the smallest normal number, which is kept, and a
  result that rounds to zero stays ``0x00000000``.
* Stored values. Every stored value is a merge result, so after the change no
  stored value is subnormal and the value read back for a later k-tile is
  never flushed again. A tile pair with First reads zero. The conversion of a
  subnormal stored value (Interface Specification, section 7.2) is no longer
  reached and stays in the RTL.
* Overflow flag. A merge overflows when its three operands (the two partial
  sums and the stored value) are finite and its rounded result is an
  infinity. An infinite or NaN operand gives the result of the Interface
  Specification, section 7, as before and does not set the flag.
  ``status[6]`` is set two cycles after the cycle in which the overflowing
  result is written to the accumulator, on the same edge as ``status[0]``
  falls if the merge was the last pending work, and before the output packet
  holding the element starts. It holds through later tiles and is cleared only by the engine's
  reset, which follows the core reset ``rst_n``.

The bits that change are listed below.

=============================  =====================  ==============================
Item                           Frozen                 After the change
=============================  =====================  ==============================
Subnormal merge result         Stored as rounded      Stored as a zero of its sign
Engine ``status[6]``           Zero                   Sticky overflow flag
Engine ``status[7]``           Zero                   Zero
``ENGINE_STATUS`` bit 8e+6     Zero                   ``status[6]`` of engine ``e``
=============================  =====================  ==============================

In each merge the flush and the overflow test read the stage 5 register,
because the rounding carry of stage 4 leaves no room for them (run X2 missed
setup by 99.7 ps with both in stage 4). The flush is a select between the
registered word and the accumulator's write data. The overflow test takes the
registered word and a registered copy of the merged value's class into a
register of its own, one cycle after the write, beside the NaN test of
section 4.7. The engine ORs the four
lanes' overflow outputs into ``status[6]`` as it does for ``status[4]``. The
top already reads all eight status bits of each engine into
``ENGINE_STATUS``, so the top's RTL does not change.

14.2 Implementation
-------------------

The frozen design's RTL, testbench and scripts stay as they are, so that make
rebuilds the frozen database. The RTL change and the testbench that checks it
are patches in ``eco/`` against the frozen files, which ``make eco-src``
applies to a copy in ``build/eco/src``. It fails when a patch does not apply
cleanly. The reference model carries the change behind a switch that is off
by default, and the case generator writes the ECO cases with it on. ``make
eco-bench`` runs the sign-off command's function checks on the copy.

The ECO itself is a script on the frozen engine database. The engine's
outline, pin positions and SRAM placement must stay as frozen, and all four
instances must close flat again with the top. The ECO has its own sign-off
configuration, with the same limits, a table of what is frozen (outline, pins
and macro placement) and its own targets.

15. Flush Flag
==============

15.1 Function
-------------

The engine with the late change takes a second change, in bit 7 of its
status register, which becomes a sticky flag for a stored result that the
flush to zero of section 14.1 has changed. Its rules at the ports are given
in the Interface Specification, section 12, and are repeated here for the
structure that carries them. Every rule of section 14.1 stands.

* Flushed merge. A merge is flushed when its rounded encoding has exponent
  field 0 and fraction not 0, so that ``0x00000000`` or ``0x80000000`` is
  written in its place. A result that rounds to zero, a carry into bit 23
  and every normal, infinite or NaN result are written unchanged and leave
  the flag clear. Products and partial sums are not tested, so a partial sum
  below the normal range that merges into a normal result does not set it.
* Flush flag. ``status[7]`` is set two cycles after the cycle in which the
  flushed result is written to the accumulator, as ``status[6]`` is. If the
  merge was the last pending work, the flag rises on the same edge as
  ``status[0]`` falls, and before the output packet holding the element
  starts. It holds through later tiles and is cleared only by the engine's
  reset, which follows the core reset ``rst_n``.
* Both flags. One merge sets at most one of ``status[6]`` and ``status[7]``,
  because an infinity is never subnormal.

The status bits of the two changes are listed below.

=============================  ==============================  ==============================
Item                           Late change                     With the flush flag
=============================  ==============================  ==============================
Engine ``status[6]``           Sticky overflow flag            Sticky overflow flag
Engine ``status[7]``           Zero                            Sticky flush flag
``ENGINE_STATUS`` bit 8e+6     ``status[6]`` of engine ``e``   ``status[6]`` of engine ``e``
``ENGINE_STATUS`` bit 8e+7     Zero                            ``status[7]`` of engine ``e``
=============================  ==============================  ==============================

15.2 Implementation
-------------------

Each merge sets a register of its own, ``flush_stored``, in the cycle after
a write (``stage_valid[5]``) of a registered word whose exponent field is
zero and whose fraction is not. It is built like the overflow register of
section 14.1 and is cleared by the engine's reset. The test reads the stage
5 word ahead of the flush select, because the select has already cleared
the fraction. The engine ORs the four lanes' flags into ``status[7]``, which
holds itself as ``status[4]`` and ``status[6]`` do. Both paths are single
cycles with no timing exception, and the top's RTL does not change.

The flag is built as a metal-only change from the spare cells of the
layouts with the late change, which the section Spare Cells describes.
Every cell and the fill keep their places, and only the metal and via
layers change. The RTL change is the patch ``eco/flag_rtl.patch``, written
against the sources with ``eco/rtl.patch`` applied, and the testbench
change is ``eco/flag_tb.patch``, so the patches of the late change stay as
released. ``make eco-src`` still applies only ``rtl`` and ``tb``. ``make
flag-src`` applies ``rtl``, ``tb``, ``flag_rtl`` and ``flag_tb`` in that
order to a copy in ``build/flag/src``, and fails when one of them is
missing or needs fuzz or an offset. The reference model carries the flag
behind a second switch, ``--flush-flag``, which is used together with
``--late-change``, and the case generator writes the ``flag_*`` cases with
both on. ``make flag-unit`` runs the flag's model tests and unit bench on
the copy, and ``make flag-bench`` runs the sign-off command's function
checks at both levels.

The change has its own sign-off configuration at each level, with the
locked limits of the level. Each starts from the layout with spare cells
and holds the outline, the pins, their order, the placement and the base
layers. Their bounds on the size of the change are listed below.

=================  ======  =======
Figure             Engine  Cluster
=================  ======  =======
``cells_added``    0       0
``cells_removed``  0       0
``cells_moved``    0       0
``nets_rerouted``  250     20
=================  ======  =======

The engine's bound is counted from the RTL. Each lane's flag reads the 31
bits of the registered word and ``stage_valid[5]`` through about eight nets
inside its spare gates, about 42 nets a lane. The OR and the sticky bit add
about 5, and the reset, ``scan_en``, the clock and the chain nets of the
five new flops about 13, which makes about 186. The bound leaves about a
third for detours. The route holds the wires of every other net, because
the detailed router otherwise moves neighbours of the nets it routes (148
beside 220 in run F1), and releases a held net only where a router marker
names it. The tie cell that held ``status[7]`` low keeps a load on a free
spare's input, so that the change removes no cell. Run F2 routed 245 nets,
the map's 220 and 25 released ones. In the top only the four ``status[7]`` nets from the
engine pins to the spine's registers carry a new value, and the bound of
the late change covers them with up to three spare buffers each for hold.

16. Spare Cells
===============

16.1 Purpose and size
---------------------

Release 1.1 adds spare cells to the routed databases of both levels with the
late change, so that a later fix can be made in metal and via layers alone
once the base layers of the cluster are committed. The spares are grouped in
islands. Every island holds the same cells, taken from the design's own cell
mix and sized by the fixes made so far. The late change needed 141 logic
cells and 125 repair buffers in one engine. The flush flag of section 15
needs eleven cells in each lane and four beside the status register, mostly
wide AND gates that test the registered exponent and fraction for zero.

The contents of an island are listed below with each cell's share of the
engine's first synthesis (run E1, 56,243 cells). ASAP7 has no 2-input mux
cell, so ``AO22x1`` with an inverter serves as one.

=================  =====  ===========  ===========================================
Cell               Count  Share (E1)   Use in a fix
=================  =====  ===========  ===========================================
``SDFHx1``         2      16.5%        New register, scan flop of the design's kind
``INVx1``          3      11.1%        Polarity of a scan flop's ``QN``
``NAND2x1``        2      6.7%         General logic
``NOR2x1``         2      2.3%         General logic
``AND3x1``         1      4.9%         Enables and valid terms
``AND4x1``         2      1.2%         Zero tests of registered fields
``AND5x1``         2      0.3%         Zero tests of registered fields
``AO21x1``         1      8.5%         AND-OR
``OA21x2``         1      4.0%         OR-AND
``AO22x1``         1      0.3%         2-input mux with an inverter
``BUFx2``          2      7.6%         Slew and hold repair
``BUFx4f``         1      0.03%        A longer net or a higher fanout
``TIELOx1``        2                   Ties of the island's inputs
=================  =====  ===========  ===========================================

An island is therefore 22 cells, of which 20 are spares. Every spare is LVT,
the flavour of the design's flops and clock buffers, so the SLVT share only
falls. The flush flag of one lane takes four ``AND5x1`` and five ``AND4x1``,
so it draws on the two islands nearest to its merge, and a change of the
size of the late change in one lane draws on about seven.

The islands of each level are listed below. About 1% to 2% of a level's
cells is usual for spares. The engine takes 1.2% and the top 1.6%, because
the top's cells are spread thinly over the spine and the bands, and the
number of islands there is set by distance rather than by count.

==================  =======  ==============  ==========  ========================
Level               Islands  Spare cells     Share       Register distance (um)
==================  =======  ==============  ==========  ========================
``spgemm_engine``   32       640 + 64 ties   1.2%        at most 30
``spgemm_cluster``  16       320 + 32 ties   1.6%        at most 40
==================  =======  ==============  ==========  ========================

The share is of the level's routed cells with the late change (run S2:
60,598 an engine and 22,612 in the top). The register distance is the
Manhattan distance from each register of the level to the nearest spare
cell of an island. ``make spare-check`` measures it on the database with
spares and fails above the bound. It came to 22.3 um in the engine (run P1)
and 28.4 um in the top (run P2). The islands as placed are listed in
``doc/engine_spares.csv`` and ``doc/cluster_spares.csv``, which
``make doc/engine_spares.csv`` and ``make doc/cluster_spares.csv`` write
from the databases with spares.

16.2 Placement
--------------

In the engine the islands stand on a grid of four columns and eight rows
over the core, with an island that falls on a macro or its halo moved to
the nearest free rows outside it. In the top, eight islands stand along the
spine between the engines, four in the north band and four in the south
band. The top's registers fill only part of each region. The bands hold
them within about 40 um of the spine, and the spine has almost none beside
the lower half of the north engines. The islands of a region are therefore
spread evenly over the span of its registers, and an island with no
register within 10 um moves along the region to the nearest one. Spread
over the whole band, the end islands stood 51 to 67 um from any register
(trial placement for run P2), and their flops' clock stubs would have been
longer than a leaf.

An island's cells fill the gaps left between the placed cells nearest to
its point, so that no existing cell moves. Each spare keeps one free site
against every placed cell, so that no routed pin shares its access points
with a new neighbour.

The spare stage runs on the released routed database of each level with the
late change. It locks every existing cell, removes the fill cells, places
the islands, connects them and marks every spare ``dont_touch``. Fill is
then placed again, and only the nets that the stage made or changed are
routed.

16.3 Connections
----------------

Every input of a spare, the flops' ``D``, ``SI`` and ``SE`` included, is
tied low through one of its island's two ``TIELOx1`` cells, and every output
is left open. A fix removes an input from its tie net and connects it in
metal.

Each spare flop's clock pin is connected to the nearest leaf net of the
clock tree, the net of a clock buffer that drives register clock pins. A
flop with a tied clock would be an unclocked register for timing, and a fix
would have to join a clock net and move its skew at the time of the fix. On
a leaf, the flop is timed as a register with a constant input, loads the
leaf by one clock pin (about 0.5 fF against the 10 to 30 fF of a leaf), and
is ready for a fix without a clock change. The joins are short, at most 6.3
um from the leaf's nearest register in the engine (run P1) and 5.5 um in
the top (run P2). The leaf nets that gain a spare are routed again, so the
bounds of section 9.6 on insertion delay and skew are measured again on the
database with spares, and the sign-off run judges the skew of the port
registers. The spare flops are not part of a scan chain, and a fix that
uses one joins it to a chain in metal or lists it in section 12 as
unscanned.
