.. ============================================================================
.. interface.rst : ports, packets, registers and numerics of the cluster
.. ============================================================================

======================================
SpGEMM Cluster Interface Specification
======================================

1. Overview
===========

The cluster ``spgemm_cluster`` multiplies sparse BF16 matrices held as 16x16
bitmap tiles and returns dense FP32 output tiles. Work arrives as packets on a
256-bit valid/ready ingress stream, results leave as packets on a 256-bit
valid/ready egress stream, and an AXI4-Lite slave gives access to status and
counters. Four identical engines ``u_engine0`` to ``u_engine3`` compute. All
logic runs from the core clock ``clk`` (800 MHz). The register block runs on
``axi_clk`` (400 MHz), which is divided from ``clk`` inside the cluster.

This document gives everything that is seen at the ports of the cluster and of
the engine, fully enough to verify from. A beat is one transfer on a stream,
taken at a rising edge of ``clk`` at which valid and ready are both 1.

2. Cluster Ports
================

The cluster ports are listed in the table below. Every input is sampled and
every output changes at a rising edge of ``clk`` unless stated.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
``clk``             in     1      Core clock, 800 MHz (100 MHz in scan shift)
``axi_phase``       in     1      High in every second ``clk`` cycle, see 3.2
``rst_n``           in     1      Core reset, active low, asynchronous assertion
``axi_rst_n``       in     1      AXI reset, active low, asynchronous assertion
``in_valid``        in     1      Ingress beat valid
``in_ready``        out    1      Ingress beat ready, from a flop
``in_data``         in     256    Ingress beat
``in_last``         in     1      Last beat of an ingress packet
``out_valid``       out    1      Egress beat valid, from a flop
``out_ready``       in     1      Egress beat ready
``out_data``        out    256    Egress beat, from flops
``out_last``        out    1      Last beat of an egress packet, from a flop
``s_axi_awvalid``   in     1      AXI4-Lite write address valid
``s_axi_awready``   out    1      AXI4-Lite write address ready
``s_axi_awaddr``    in     12     Write byte address
``s_axi_awprot``    in     3      Ignored
``s_axi_wvalid``    in     1      Write data valid
``s_axi_wready``    out    1      Write data ready
``s_axi_wdata``     in     32     Write data
``s_axi_wstrb``     in     4      Write byte strobes
``s_axi_bvalid``    out    1      Write response valid
``s_axi_bready``    in     1      Write response ready
``s_axi_bresp``     out    2      Write response
``s_axi_arvalid``   in     1      Read address valid
``s_axi_arready``   out    1      Read address ready
``s_axi_araddr``    in     12     Read byte address
``s_axi_arprot``    in     3      Ignored
``s_axi_rvalid``    out    1      Read data valid
``s_axi_rready``    in     1      Read data ready
``s_axi_rdata``     out    32     Read data
``s_axi_rresp``     out    2      Read response
``scan_en``         in     1      Scan shift enable
``test_mode``       in     1      Test mode
``scan_in``         in     20     Scan chain inputs
``scan_out``        out    20     Scan chain outputs
==================  =====  =====  ==================================================

The AXI4-Lite ports belong to the ``axi_clk`` domain. In functional mode
``scan_en`` and ``test_mode`` must be 0. Scan chains 0 to 3 are the cluster's
own. Chains 4 to 19 are the engines' chains, four for each engine, with engine
``e`` on chains ``4 + 4e`` to ``7 + 4e``. The chains are stitched after
placement, so the scan outputs are driven low in the RTL.

3. Clocks and Resets
====================

3.1 Clocks
----------

The clocks are listed below. There are no asynchronous clocks and no
synchronizers on data.

===========  =================================================  =======  ======
Clock        Source                                             Period   Mode
===========  =================================================  =======  ======
``clk``      port ``clk``                                       1.25 ns  func
``axi_clk``  clock gate on ``clk``, enabled by ``axi_phase``    2.5 ns   func
``clk``      port ``clk``, driven by the tester                 10 ns    shift
===========  =================================================  =======  ======

3.2 AXI clock phase
-------------------

The chip's clock controller drives ``axi_phase`` from the rising edges of
``clk``. It must be driven high at every rising edge of ``clk`` that is a
rising edge of the fabric's 400 MHz clock, and low at the ``clk`` edge between
them, so it is high in the first ``clk`` cycle of each fabric period.
``axi_phase`` is registered by a flop without reset, and the registered value
enables the clock gate. A rising edge of ``axi_clk`` therefore occurs two
``clk`` edges after the edge that drives ``axi_phase`` high, and that edge is
again a fabric rising edge. AXI inputs are sampled and AXI outputs change at
these edges only. ``axi_clk`` keeps running during either reset. In shift mode
the clock gate is held open by ``test_mode``.

3.3 Resets
----------

Each reset enters a reset synchronizer. Assertion is asynchronous and takes
effect at the synchronizer output at once. Deassertion is synchronized by two
flops of the domain's clock. Every other control flop has a synchronous reset
from the synchronized reset or from a registered copy of it. Data registers
that a valid flag qualifies (beat payloads, FIFO words, read data and
responses) have no reset, so their outputs may be unknown until the first
transfer writes them.
Every handshake output
(``in_ready``, ``out_valid``, and the AXI ready and valid outputs) is gated by
its domain's synchronized reset, so no transfer completes at or after the edge
at which its domain enters reset.

The effect of each reset is given in the table below. The minimum length is the
time the reset input must stay low, with ``clk`` and ``axi_phase`` running, for
every clock, pipeline and handshake behind it to be cleared.

=============  ===================================================  ===============
Reset          Effect                                               Minimum length
=============  ===================================================  ===============
``rst_n``      Dispatcher, spine, engines, collector, egress,       8 ``clk``
               event counters and sticky flags return to their      cycles
               reset state. Every slot is empty, every command
               credit is free, no output tile is open, beats in
               flight are discarded and a partly sent egress
               packet is abandoned. SRAM contents are kept but no
               slot holds valid data. The AXI domain is not
               affected and ``axi_clk`` keeps running.
``axi_rst_n``  The AXI4-Lite interface, its transfer state and       8 ``clk``
               ``SCRATCH`` return to their reset state. A transfer   cycles (4
               in progress is abandoned. A write takes effect at     ``axi_clk``)
               the ``axi_clk`` edge that raises ``s_axi_bvalid``,
               so a write abandoned before that edge changes
               nothing. The core is not affected.
=============  ===================================================  ===============

``in_ready`` rises at the fourth ``clk`` edge after ``rst_n`` rises, when the
whole ingress path, engines included, is out of reset, so a beat taken in the
next cycle reaches its SRAM. The AXI ready outputs rise no earlier
than the first ``axi_clk`` edge after the AXI domain is out of reset.
During a core reset alone the AXI port keeps working. Reads of registers in the
core domain then return their reset values, and a write to ``CONTROL`` has no
effect. At power-up both resets must be asserted together for at least their
minimum length.

4. Ingress Packets
==================

4.1 Packet types
----------------

A packet is a header beat followed by zero or more value beats. ``in_last``
must be 1 on the last beat of every packet and 0 on every other beat. The
packet types are listed below.

===========  ======  ====================  ===========================================
Opcode       Code    Beats after header    Effect
===========  ======  ====================  ===========================================
LOAD_A       0       16                    Writes A rows 0 to 15 into an A slot
LOAD_B       1       16                    Writes B columns 0 to 15 into a B slot
COMPUTE      2       0                     Multiplies an A slot by a B slot into the
                                           engine's open output tile
(reserved)   3       any                   Malformed
===========  ======  ====================  ===========================================

4.2 Header beat
---------------

The header fields are listed below. Bits not listed are ignored.

=========  ==========  =================================================
Bits       Packet      Field
=========  ==========  =================================================
1:0        all         Opcode
3:2        all         Engine, 0 to 3
5:4        LOAD        Slot, 0 to 3
31:16      LOAD        Full vector: bit r is 1 when row (column) r has
                       16 nonzeros
5:4        COMPUTE     A slot
7:6        COMPUTE     B slot
8          COMPUTE     First: the output tile starts at zero
9          COMPUTE     Last: the output tile is sent when this pair ends
10         COMPUTE     Release A: the A slot is empty once this pair ends
11         COMPUTE     Release B: the B slot is empty once this pair ends
31:16      COMPUTE     Tag, returned in the output header
=========  ==========  =================================================

4.3 Value beats
---------------

Value beat ``r`` (the ``r``-th beat after the header, counting from 0) holds
row ``r`` of an A tile or column ``r`` of a B tile. A B tile is therefore sent
column-major. The row (column) holds the packed nonzeros in order of increasing
index ``k``, the lowest in bits 15:0, nonzero ``j`` in bits ``16j+15:16j``.
Where the full vector bit ``r`` is 0, the row holds at most 15 nonzeros, its
16-bit mask is in bits 255:240 (bit ``k`` set for each nonzero at index ``k``),
and the unused value positions must be zero. Where the full vector bit is 1 the
mask is all ones and all 16 positions are values. A mask of all ones in bits
255:240 with the full vector bit at 0 is not detected. The engine then reads
the mask field as the sixteenth value.

A stored value may be zero. It then still counts as a nonzero of the mask and
gives a product.

4.4 Ordering and slot state
---------------------------

Packets are handled in arrival order. A packet that must wait holds every
later packet behind it. The dispatcher keeps a state for every slot of every
engine, as listed below.

=================  ===================================================
State              Meaning
=================  ===================================================
Empty              No valid tile; a LOAD may write it
Loaded             A tile is held; a COMPUTE may read it
Release pending    A COMPUTE that releases the slot has been sent and
                   has not yet finished
=================  ===================================================

A LOAD that ends correctly sets its slot to Loaded when its last beat is
taken. A COMPUTE with a release flag sets that slot to Release pending when it
is sent, and the slot becomes Empty when the engine reports that the COMPUTE
has finished (engine ``status[1]``). Each engine has a command queue of four
entries. The dispatcher counts free entries for each engine, takes one when it
sends a COMPUTE and returns it when that COMPUTE finishes.

The ingress stalls (``in_ready`` low) in two cases only, both for a header
that is not malformed (section 4.6).

* A LOAD header names a slot in Release pending. The header is taken, and
  ``in_ready`` stays low until the slot is Empty. The value beats then follow.
* A COMPUTE header names an engine with no free command entry. The header is
  taken, and ``in_ready`` stays low until an entry is free. The COMPUTE is then
  sent.

The decision for the beat after a header is made from the header while it is
on the port, so ``in_ready`` is 0 in the cycle after a header that must wait.
A retire (engine ``status[1]``) frees its slots and its command entry in the
dispatcher two ``clk`` cycles later, at the second edge after ``status[1]``
rises. ``SLOT_A``, ``SLOT_B`` and ``DISPATCH`` show the change from that edge,
and an ``in_ready`` that waits for it rises one cycle later.

4.5 Output tiles and k-tiles
----------------------------

Each engine accumulates into one open output tile at a time. A COMPUTE with
First set opens a tile, and the COMPUTE with Last set closes it. A COMPUTE
with both set is a complete tile of one k-tile. Computation of ``C += A x B``
for one COMPUTE is a tile pair. Each engine holds two output tiles, so a new
tile may open while the previous one waits to be sent. An engine waits only
when a tile is to open while both are still full.

4.6 Malformed packets
---------------------

A malformed packet is dropped from the header up to and including the beat
with ``in_last``, and counted once, in the first class that applies in the
order of the table below. Dropping never stalls the ingress. A dropped packet
changes no slot state, command credit or tile state.

=========  ================================================================
Class      Condition
=========  ================================================================
opcode     The opcode is 3
length     A LOAD header has ``in_last`` set, a value beat before the
           sixteenth has ``in_last`` set, the sixteenth value beat has
           ``in_last`` clear, or a COMPUTE header has ``in_last`` clear
slot       A LOAD names a slot that is Loaded, or a COMPUTE names an A or
           B slot that is not Loaded
sequence   A COMPUTE has First set while its engine has a tile open, or
           First clear while none is open
=========  ================================================================

For a LOAD with a length error the value beats taken before the error have
been written into the slot's SRAM rows. The slot nevertheless stays Empty.
Where the sixteenth value beat lacks ``in_last``, the packet ends in the
length class there, and the beats after it up to ``in_last`` are dropped with
it. A LOAD header with ``in_last`` set is a length error. Slot errors of other
LOADs are found at the header, so the length of their value beats is not
checked.

5. Egress Packets
=================

An engine sends an output packet when a COMPUTE with Last set has finished and
every merge of its tile has been written. The packet is one header beat and 32
value beats, 33 beats in all. The header beat is given below.

=======  ==================================
Bits     Field
=======  ==================================
15:0     Tag of the COMPUTE with Last set
17:16    Engine
255:18   Zero
=======  ==================================

Value beat ``2r + h`` (counting from 0) holds row ``r``, columns ``8h`` to
``8h + 7`` of the output tile, with column ``8h + j`` as FP32 in bits
``32j+31:32j``. ``out_last`` is 1 on value beat 31 only. The beats of one
packet are contiguous on the egress stream. Packets of one engine leave in the
order their tiles closed. When several engines have a packet waiting, the
collector grants them in turn, starting after the engine granted last. After
a core reset the turn starts at engine 0. ``out_valid``, ``out_data`` and
``out_last`` hold while ``out_ready`` is low, except by core reset.

6. Latency and Throughput
=========================

A value beat taken at a rising edge of ``clk`` (edge 0) is written into its
engine's SRAMs at edge 4, within the bound of 6. A COMPUTE sees the result of
every LOAD taken before it.

On dense tiles an engine completes one product per lane per cycle, and a dense
tile pair takes 1,024 cycles. A row step with no products takes one cycle.
Loads into free slots cost no cycle during a dense pair. In a pair with
shorter row steps, a LOAD into the same engine can delay the pair by up to the
16 cycles of its writes, because ingress writes go first on the single-port
SRAMs (section 9).

7. Numerics
===========

7.1 Inputs and products
-----------------------

BF16 operands are decoded as follows. An exponent of 0 is read as zero,
whatever the fraction, so subnormal inputs are flushed. An exponent of 255
with a zero fraction is an infinity, and with a nonzero fraction a NaN. Any
other operand has the 8-bit significand ``m = 128 + fraction``.

A product of two finite nonzero operands is exact. With exponents ``ea`` and
``eb`` and ``P = ma x mb`` (16 bits), its value is ``P x 2^(ea + eb - 268)``.
A product is a NaN if either operand is a NaN, or if one is an infinity and
the other is zero. Otherwise it is an infinity, with the sign ``sa xor sb``,
if either operand is an infinity. Otherwise it is zero if either operand is
zero. A zero product adds nothing.

7.2 Extended format
-------------------

Partial sums are held in an extended format with a class (finite, infinity or
NaN), a sign ``s``, a 10-bit exponent ``E`` (0 to 1023) and a 32-bit magnitude
``M``. A finite value is ``(-1)^s x M x 2^(E - 331)``, with ``M[31] = 1``, or
``M = 0`` for zero, whose sign and exponent are then 0. Conversions into the
format are exact, as listed below.

================================  ====================================================
From                              To
================================  ====================================================
Product, ``P[15] = 1``            ``M = P << 16``, ``E = ea + eb + 47``
Product, ``P[15] = 0``            ``M = P << 17``, ``E = ea + eb + 46``
FP32 normal (exponent ``e``)      ``M = {1, fraction, 8'b0}``, ``E = e + 173``
FP32 subnormal, leading one at    ``M = fraction << (31 - q)``, ``E = 151 + q``
fraction bit ``q``
FP32 zero                         zero
================================  ====================================================

The range of ``E`` is wide enough that no sum of the cluster leaves it.

7.3 Addition
------------

The sum ``x + y`` of two extended values is defined as follows.

1. If either is a NaN, or they are infinities of opposite signs, the result is
   a NaN. Otherwise, if either is an infinity, the result is that infinity.
2. If either is zero, the result is the other one, exactly. Two zeros give
   zero.
3. Otherwise, let ``b`` be the operand with the larger exponent (``x`` when
   they are equal) and ``t`` the other, and ``d = Eb - Et``. The operands are
   aligned in a 35-bit window: ``B = Mb << 3`` and ``T = (Mt << 3) >> d``,
   where bits shifted below bit 0 are dropped and ``T = 0`` for ``d >= 35``.
4. With equal signs ``S = B + T`` with the sign of ``b``. With unequal signs
   ``S = |B - T|`` with the sign of the larger of ``B`` and ``T`` (of ``b``
   when equal). ``S`` has 36 bits. If ``S = 0`` the result is zero.
5. With the leading one of ``S`` at bit ``p``, the result is
   ``M = (S << (35 - p))[35:4]`` and ``E = Eb + p - 34``. The four lowest bits
   are dropped, so the magnitude is truncated.

The result keeps at least 32 significant bits after every addition, so a
cancellation leaves a correctly scaled remainder and later small terms are not
lost.

7.4 Accumulation and merge
--------------------------

The products of one output element in one tile pair are taken in order of
increasing ``k``. Product ``j`` (from 0) is added into partial sum ``j mod 2``.
Both partial sums start at zero. At the end of the row step the element is
merged as ``r = (ps0 + ps1) + prev``, where ``prev`` is zero for a tile pair
with First set and the element's stored FP32 value otherwise, converted by 7.2.
``r`` is then rounded once to FP32, as given in 7.5, and stored. On a tile pair
without First, an element with no products (its two masks share no set bit)
is not merged and keeps its stored value.

7.5 Rounding to FP32
--------------------

A finite nonzero ``r = (s, E, M)`` is rounded to nearest, ties to even, with
``e = E - 173``.

* If ``e >= 1``, the significand is ``M[31:8]``, the round bit ``M[7]`` and the
  sticky bit the OR of ``M[6:0]``. A carry out of the significand raises ``e``
  by one. If ``e >= 255`` after rounding, the result is an infinity of sign
  ``s``.
* If ``e <= 0``, the result is subnormal or zero. The fraction is
  ``M >> (9 - e)``, the round bit is bit ``8 - e`` of ``M`` and the sticky bit
  the OR of the bits below it, with bits beyond ``M[31:0]`` read as zero. A
  carry into bit 23 gives the smallest normal number.

Special results are encoded as below.

==================  ==============
Result              FP32 bits
==================  ==============
Zero (any cause)    ``0x00000000``
NaN                 ``0x7FC00000``
Infinity            ``0x7F800000`` or ``0xFF800000``
==================  ==============

Every zero result is +0, including one from underflow. Subnormal results are
kept.

7.6 Example
-----------

One element has six products, in order ``2^100, 2^100, -2^100, -2^100, 1, 1``.
Partial sum 0 receives ``2^100, -2^100, 1``. After the second addition it is
zero, and the third gives exactly 1. Partial sum 1 is also 1, and the element
is 2.0 (``0x40000000``).

8. Engine Port Interface
========================

8.1 Ports
---------

The engine ``spgemm_engine`` has the ports below. Every input is registered at
the engine's edge and every output comes from a flop there.

================  =====  =====  ==========================================================
Port              Dir    Width  Function
================  =====  =====  ==========================================================
``clk``           in     1      Core clock
``rst_n``         in     1      Synchronous reset, active low, a registered copy of the
                                cluster's core reset
``wr_valid``      in     1      Beat from the dispatcher
``wr_op``         in     2      0 A row write, 1 B column write, 2 command, 3 unused
``wr_addr``       in     6      Row address ``{slot, row}`` of a write
``wr_full``       in     1      The row (column) has 16 nonzeros
``wr_data``       in     256    Value beat, or the COMPUTE header for a command
``res_credit``    in     1      One credit: the engine may send one output beat
``res_valid``     out    1      Output beat valid
``res_last``      out    1      Last beat of an output packet
``res_data``      out    256    Output beat
``status``        out    8      Status, see 8.3
``scan_en``       in     1      Scan shift enable
``test_mode``     in     1      Test mode
``scan_in``       in     4      Scan chain inputs
``scan_out``      out    4      Scan chain outputs
================  =====  =====  ==========================================================

8.2 Output flow control
-----------------------

The engine sends an output beat only against a credit. The collector sends
credits to one engine at a time, 33 for one packet, and only after that
engine has shown a waiting tile (``status[5]``). Credits may arrive in any
cycles. The engine sends the header beat against the first and one value beat
against each later credit, and reads its accumulator SRAMs for the drain only
in cycles in which it holds a credit. The header beat of an engine's output
packet carries zero in bits 17:16, and the collector inserts the engine
number. There is no ready signal on the spine.

8.3 Status port
---------------

The status bits are listed below.

=====  ==============  ===============================================================
Bit    Name            Meaning
=====  ==============  ===============================================================
0      busy            A command is queued or running, or a tile waits or drains
1      retire          One-cycle pulse when a COMPUTE finishes its last row step.
                       Its slots are no longer read and its command entry is free
2      drain           An output packet is being sent
3      tile stall      A tile is to open while both output tiles are full
4      invalid         Sticky until core reset: a merge has stored a NaN
5      tile waiting    A closed tile waits for its first credit
7:6    spare           Zero
=====  ==============  ===============================================================

9. Shared Resources
===================

Where two requests meet on one resource, the outcome is given in the table
below.

==========================  ========================================  ===================================
Resource                    Requests                                  Outcome
==========================  ========================================  ===================================
A or B value and mask SRAM  Ingress write and a row or column read    The write goes first, the read
                                                                      follows in a later cycle
A or B slot                 LOAD and a COMPUTE that reads it          Cannot meet: a LOAD waits for
                                                                      Empty, a COMPUTE needs Loaded
Accumulator read port       Drain read (with a credit) and merge      The drain goes first
Accumulator element         Two merges of one element                 The second waits until the first
                                                                      has written
Command queue               Enqueue and retire in one cycle           Both take effect
Slot state                  Release and a LOAD header in one cycle    The LOAD sees the slot as Release
                                                                      pending and waits one cycle more
Collector                   Several engines with a waiting tile       Granted in turn, after the last
                                                                      engine granted
Egress FIFO                 Beats of two engines                      Cannot meet: one grant at a time
Event counter               Increment and clear in one cycle          The clear wins
AXI read and write          At the same time                          Both are served; neither waits
                                                                      for the other
==========================  ========================================  ===================================

10. Register Map
================

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It takes one
write and one read at a time. Write address and data may arrive in either
order. The registers are listed below, and bits not listed read zero.

========  =================  ======  ======  ====================================================
Offset    Name               Access  Domain  Fields
========  =================  ======  ======  ====================================================
0x000     ``ID``             RO      none    ``0x53504731``
0x004     ``CONFIG``         RO      none    [3:0] engines (4), [7:4] lanes (4), [15:8] command
                                             queue entries (4), [23:16] egress FIFO entries
0x008     ``ENGINE_STATUS``  RO      core    [8e+7:8e] status port of engine ``e``
0x00C     ``SLOT_A``         RO      core    [8e+2s+1:8e+2s] state of A slot ``s`` of engine
                                             ``e``: 0 Empty, 1 Loaded, 2 Release pending
0x010     ``SLOT_B``         RO      core    The same for B slots
0x014     ``DISPATCH``       RO      core    [4e+2:4e] free command entries of engine ``e``;
                                             [16+e] tile open in engine ``e``, updated when a
                                             COMPUTE header is taken, also one that then waits
                                             for an entry; [20] ``in_ready``; [21] waiting for a
                                             slot; [22] waiting for a command entry; [23]
                                             dropping a packet
0x018     ``ERRORS``         RO      core    [7:0] opcode, [15:8] length, [23:16] slot,
                                             [31:24] sequence: packets dropped, each count
                                             saturating at 255
0x01C     ``PACKETS``        RO      core    [15:0] packets taken without error, [31:16] output
                                             packets sent, each wrapping
0x020     ``CONTROL``        WO      core    [0] write 1: clear ``ERRORS`` and ``PACKETS``
0x024     ``SCRATCH``        RW      AXI     Any value, reset to 0 by ``axi_rst_n``
========  =================  ======  ======  ====================================================

Registers marked core are held in the ``clk`` domain and read as levels. A
read takes its data at the ``axi_clk`` edge after the AR handshake, which is
the edge that raises ``s_axi_rvalid``. The ``clk`` edge at which each core
register follows its events is given below, counted from the edge of the
event (edge 0).

======================================  ==========================================  ==============
Register                                Event at edge 0                             Change
======================================  ==========================================  ==============
``SLOT_A``, ``SLOT_B``, ``DISPATCH``    A beat taken, a COMPUTE sent or a retire    Edge 0
                                        reaching the dispatcher (section 4.4)
                                        that changes the state shown
``ENGINE_STATUS``                       A change of the engine's status port        Edge 1
``ERRORS``                              The beat at which a dropped packet's        Edge 1
                                        class is found is taken (the header, or
                                        the value beat of a length error), not
                                        the beat with ``in_last``
``PACKETS[15:0]``                       The last beat of a packet without error     Edge 1
                                        is taken (the header of a COMPUTE, also
                                        one that then waits)
``PACKETS[31:16]``                      The beat with ``out_last`` is taken on      Edge 1
                                        the egress
``ERRORS``, ``PACKETS``                 ``s_axi_bvalid`` rises for a write of 1     Edge 2, cleared
                                        to ``CONTROL[0]``
======================================  ==========================================  ==============

A write to ``CONTROL`` produces a strobe of exactly one ``clk`` cycle in the
core domain. ``wstrb`` selects the bytes written to ``SCRATCH``, and bit 0 of
``CONTROL`` acts only with ``wstrb[0]``. Writes to read-only registers are
ignored with an OKAY response. A read of ``CONTROL`` returns zero with an
OKAY response. Accesses to offsets not listed (0x028 to 0xFFF) return SLVERR
(``2'b10``), with zero read data, and such writes change nothing.

The registers are 32-bit words, and the register index is taken from address
bits 11:2 of ``s_axi_awaddr`` and ``s_axi_araddr``. Bits 1:0 are not read, so
an unaligned address reaches the word that holds it (a read at 0x026 returns
``SCRATCH``, with OKAY). ``wstrb`` is applied to the byte lanes as given and
is not shifted by the low address bits.

11. Late Change
===============

11.1 Scope
----------

The late change flushes subnormal merge results to zero and adds a sticky
overflow flag to each engine. It alters the rounding rule of section 7.5,
bit 6 of the engine status port (section 8.3) and the matching bits of
``ENGINE_STATUS`` (section 10). Every other rule of this document stands. A
design with the change is identified only by this behaviour, since ``ID`` and
``CONFIG`` keep their values.

11.2 Flush to zero
------------------

A merge rounds ``r`` to FP32 as section 7.5 gives. When the rounded encoding
is subnormal (exponent field 0, fraction not 0), the fraction is cleared and
the sign is kept. The results are encoded as below, and the other rows of the
table of section 7.5 are unchanged.

==================================  ==============================
Rounded result                      FP32 bits stored and sent
==================================  ==============================
Subnormal, sign 0                   ``0x00000000``
Subnormal, sign 1                   ``0x80000000``
Carry into bit 23                   ``0x00800000`` or ``0x80800000``
Zero (rounds to zero)               ``0x00000000``
==================================  ==============================

Every stored value is a merge result, so no stored value is subnormal after
the change. The stored value that a later k-tile reads as ``prev`` (section
7.4) is converted by section 7.2 as before and is not flushed again, and a
stored ``0x80000000`` converts to zero like ``0x00000000``. A tile pair with
First reads zero. Products and partial sums are not flushed, so a partial sum
below the FP32 normal range still adds into ``r`` exactly as section 7.3
gives.

11.3 Overflow flag
------------------

A merge overflows when its three operands, the two partial sums and ``prev``,
are finite and its rounded result is an infinity. A merge with an infinite or
NaN operand gives the result of section 7 and does not set the flag, nor does
a result that rounds to the largest finite value.

The engine status bit is given below. Bits 5:0 keep the meanings of
section 8.3.

=====  ==============  ===============================================================
Bit    Name            Meaning
=====  ==============  ===============================================================
6      overflow        Sticky until core reset: a merge of finite operands has stored
                       an infinity
7      spare           Zero
=====  ==============  ===============================================================

The flag is set two cycles after the cycle in which the overflowing result
is written to the engine's accumulator. If that merge was the engine's last
pending work, the flag rises on the same edge as bit 0 falls, so a reader
never sees the engine idle without the flag. Both happen before the output
packet holding that element starts. It holds through every later tile and packet. Only a core reset
(``rst_n``) clears it. ``axi_rst_n``, a ``CONTROL`` write and a new tile with
First leave it set.

11.4 Register map
-----------------

``ENGINE_STATUS`` (0x008) carries the flag as below. Its other fields are
those of section 10.

========  =================  ======  ======  ====================================================
Offset    Name               Access  Domain  Fields
========  =================  ======  ======  ====================================================
0x008     ``ENGINE_STATUS``  RO      core    [8e+6] overflow flag of engine ``e``;
                                             [8e+7] zero
========  =================  ======  ======  ====================================================

12. Flush Flag
==============

12.1 Scope
----------

The second late change, made as a metal-only change on top of the change of
section 11, adds a sticky flag to each engine that shows when the flush to
zero of section 11.2 has altered a stored result. It alters bit 7 of the
engine status port and the matching bits of ``ENGINE_STATUS``, which
section 11 leaves at zero. Every other rule of section 11 and of this
document stands, and ``ID`` and ``CONFIG`` keep their values.

12.2 Flag
---------

A merge is flushed when its rounded encoding (section 7.5) is subnormal, so
that section 11.2 stores ``0x00000000`` or ``0x80000000`` in its place. A
rounded zero, a carry into bit 23 and every normal, infinite or NaN result
leave the stored word unchanged and do not set the flag. Products and
partial sums are not looked at, so a partial sum below the normal range that
merges into a normal result does not set it.

The engine status bits are given below. Bits 6:0 keep the meanings of
sections 8.3 and 11.3.

=====  ==============  ===============================================================
Bit    Name            Meaning
=====  ==============  ===============================================================
7      flushed         Sticky until core reset: a merge has stored a result that the
                       flush to zero cleared
=====  ==============  ===============================================================

The flag is set two cycles after the cycle in which the flushed result is
written to the engine's accumulator, as bit 6 is. If that merge was the
engine's last pending work, the flag rises on the same edge as bit 0 falls,
and both happen before the output packet holding the element starts. Only a
core reset (``rst_n``) clears it. ``axi_rst_n``, a ``CONTROL`` write and a new
tile with First leave it set. One merge sets at most one of bits 6 and 7,
since an infinity is not subnormal.

12.3 Register map
-----------------

``ENGINE_STATUS`` (0x008) carries the flag as below. Its other fields are
those of sections 10 and 11.4.

========  =================  ======  ======  ====================================================
Offset    Name               Access  Domain  Fields
========  =================  ======  ======  ====================================================
0x008     ``ENGINE_STATUS``  RO      core    [8e+7] flush flag of engine ``e``
========  =================  ======  ======  ====================================================
