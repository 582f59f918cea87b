.. ============================================================================
.. G1_engine_gated_tree_trials.rst : release 1.2 engine, gates and tree trials
.. ============================================================================

================================================================
G1. Release 1.2 Engine: Merge Clock Gates and Clock Tree Trials
================================================================

The merge's clock gates (``eco/gate_rtl.patch``) were synthesized with the
engine's settings from ``build/rel12/src`` and taken through the engine
flow of release 1.0 to placement, with release 1.1's die, rows, pins and
SRAM places read from ``flow/start/spgemm_engine.def``
(``make rel12-engine-place``, commit a042ec0 with the packed element
array of the following commit). Fifteen clock tree builds then ran from the
same placed database, on one thread each on cores 12 to 14, beside run S4.
Nothing was routed. Every figure here rests on placement parasitics and
default switching activity, and is a guide for the plan, not a result.

1. Synthesis and Placement
==========================

The first synthesis stopped in Yosys's ``check -assert``: with each stage's
element number loaded on its own gated clock, the unpacked
``stage_element`` array became a ``$mem_v2`` cell that the flow does not
map. The patch now declares it as a packed array, and the bench, coverage
and mutants passed again on it.

The gates remove the enable muxes in front of about 2,900 flops. The
synthesized engine has 49,983 cells (10,662 um2), and the floorplan from
the start file reads 10,852 um2 and 60% utilization against 11,418 um2 and
63% for release 1.1's netlist on the same floorplan. Placement ended with
setup +7.9 ps at SS on ideal clocks, and the 88 clock gates (20 of release
1.1 and 68 new ones) stand as ``ICGx1``.

2. Clock Tree Trials
====================

The trials use ``flow/engine/clock_plan.tcl`` through
``ENGINE_CLOCK_PLAN=sized`` and its knobs, except T0, which is the stock
tree of ``flow/engine/cts.tcl``. The tree power is the sum over the tree's
buffers and gates at SS with placement parasitics and the tool's default
activity, so it compares the trees with one another only. The arrivals are
at SS after the tree's timing repair, and the setup slack is the tree
stage's own figure after that repair.

======  ==========================================  =====  =========  ======  ======  =====  =========
Trial   Tree                                        Cells  Power      Mean    Spread  Ports  Setup
                                                           (mW)       (ps)    (ps)    off    (ps)
                                                                                      mean
======  ==========================================  =====  =========  ======  ======  =====  =========
S3      release 1.1, no new gates, stock            738    4.98       278.7   73.9    12.3   -1.5
T0      stock: BUFx12 SLVT, leaves of 16            959    3.89       303.5   82.9    19.5   -14.1
T1      LVT, x4f to x12f, BUFx6f leaves of 16,      969    2.55       305.9   93.2    49.9   -5.8
        port registers on a branch of their own
T2      BUFx12 SLVT, leaves of 30                   797    3.25       304.6   130.5   37.9   -21.7
T3      BUFx12 SLVT, BUFx6f LVT leaves of 24        843    2.72       313.2   113.3   36.2   -27.2
T4      T0 through the plan script                  959    3.89       303.5   82.9    19.5   -14.1
T5      T4 with ``-balance_levels``                 959    3.89       303.5   82.9    19.5   -14.1
T6      T1 with ``-balance_levels``, no branch      965    2.53       315.8   100.1   55.0   -12.2
T7      BUFx12 SLVT, BUFx6f LVT leaves,             959    2.94       307.8   94.3    55.0   -14.4
        ``-balance_levels``
T8      T4, gates split to 16 registers             2,507  7.19       281.3   56.7    26.3   +0.1
T9      T4, gates split to 27 registers             1,742  5.58       260.1   56.6    22.9   +5.6
T10     T7 without ``-balance_levels``, gates       1,743  4.53       261.5   58.2    24.5   +6.2
        split to 27 registers
T11     T4, gates split to 40 registers             1,471  4.93       255.8   56.6    19.4   +3.0
T12     LVT, x4f to x12f, BUFx6f leaves, gates      1,754  3.65       269.0   60.8    24.8   +2.0
        split to 27 registers
======  ==========================================  =====  =========  ======  ======  =====  =========

T4 equals T0 in every figure, so the plan script builds the stock tree when
it is given the stock buffers. The S3 row is release 1.1's own database
after its tree stage, read by the same script.

3. Diagnosis
============

- The new gates deepen the tree. The tool builds the gates' clock pins a
  tree of their own (88 sinks), builds two buffer levels under each gate,
  and balances the ungated register tree against them with delay buffers
  at its root. The deepest sinks are eleven levels down, against eight in
  release 1.1, and the mean arrival at SS rises from 278.7 ps to about
  304 ps, above the specification's 300 ps. It would also widen the port
  windows that the 5% derates take from the insertion delay.
- Smaller LVT buffers cut the tree's power by a third (T1, T3), but every
  such tree is later still, and its spread grows.
- Larger leaves (T2) save buffers but spread the arrivals by 130 ps.
- A branch of its own for the 278 input registers (T1) did not bring them
  to the mean: the tool built it as a separate tree and balanced it no
  closer than 50 ps. Without it the port registers sat within 19.5 ps of
  the mean (T0), against 12.3 ps in release 1.1.

A count of T4's tree by depth shows where the levels go. Each of the 88
gates drives one buffer, the root of the tree that the tool builds for the
gate's own net, which drives two to four leaf buffers. The register tree
starts with 23 delay buffers, chained one to one at levels 1 to 8, that
hold the ungated registers back to the gated ones. The gate's own buffer
is there because an ``ICGx1`` cannot drive its leaves, so each gated
register pays two levels for its gate. With ``-balance_levels`` the tool
built the same tree (trial T5).

The trials from T8 on therefore split each clock gate whose net has more
registers than a leaf into copies with the same enable, each driving the
registers of one part of the group, split at the median of the longer side
(``ENGINE_CLOCK_GATE_SINKS``). The tool then builds each gated net as a
leaf or two below one buffer, and the delay buffers at the root go. At 27
registers a gate (T9) the 88 gates become 360, the deepest sinks are nine
levels down, the mean arrival falls to 260.1 ps and setup meets after the
tree's repair. Splitting finer (T8) adds buffers and arrives later,
coarser (T11) leaves fewer gates but the same spread.

The 40 ps that splitting gains pay for LVT buffers throughout (T12): the
mean arrival is 269.0 ps, below release 1.1's 278.7 ps at the same stage,
and the tree's power at default activity is 3.65 mW against T0's 3.89 mW
with 1,754 cells against 959. With the bench's activity the gated branches
switch only when their enables open, so the extra buffers, nearly all
below gates, are expected to cost less than this figure shows. T12 is the
plan for release 1.2's first routed engine (``clock_plan.tcl`` defaults).
Its port registers sit up to 24.8 ps from the mean, against the 30 ps
that sign-off allows and 12.3 ps in release 1.1, which the routed run must
show.

4. Engine with Spares and the Plan, and Vt Recovery
===================================================

``make rel12-engine-global-route`` then built the engine with the spare
islands put in at the end of placement (704 cells in 32 islands, six moved
off the SRAM halos, as in run P1) and the tree of plan T12. At the tree
stage, after repair, setup was -3.7 ps at SS and hold +11.8 ps at SS and
+0.6 ps at FF, and the arrivals at SS were as below.

=========  =====  =====  =====  ======  ========
Sinks      Count  Min    Mean   Max     Off mean
=========  =====  =====  =====  ======  ========
Registers  9,334  236.7  268.9  297.2   32.2
Ungated    2,342  253.5  271.9  297.2   28.3
Gated      6,992  236.7  267.9  286.3   32.2
Ports      534    256.0  267.2  276.9   12.9
=========  =====  =====  =====  ======  ========

The port registers sit as close to the mean as in release 1.1 (12.3 ps).

Hold buffers after the tree's repair were counted by name, and those on a
chain from an input port by walking back through hold and port buffers.

=====================================  =========  ================
Database                               Hold       On input chains
=====================================  =========  ================
Release 1.1 engine, tree stage (S3)    3,669      938
Release 1.1 engine with the flag, S3   4,285      939
Release 1.2 engine, tree stage         5,418      920
=====================================  =========  ================

Clocking the port registers at the mean does not remove the input chains.
An input may change 5 ps before the mean arrival, and at FF the port
buffer gives about 12 ps, while the capture needs the 10 ps hold
uncertainty, the flop's hold time and the 5% derates on both clock paths,
about 25 to 30 ps in all, or two to four hold buffers. In release 1.1 the
worst input (``wr_data[119]`` at FF) was also clocked 29 ps after the
mean. The inputs need no chain only if their registers are clocked about
25 ps ahead of the mean at FF, within the 30 ps that sign-off allows, for
example on leaves hung one level higher in the tree. That would give each
input path at SS the four hold buffers' 120 ps back.

The extra hold buffers of release 1.2 sit on scan paths. Each hold chain
was followed to the pin it ends on:

==================================  =============  =============
End of the chain                    Release 1.1    Release 1.2
==================================  =============  =============
``D`` of the ingress registers      922            903
``SI`` in the four lanes            385            2,074
``SI`` in the B buffers             795            1,034
``SI`` in the A ring                526            329
==================================  =============  =============

The chains are stitched by place after global placement, before the tree
exists, and the split gates put neighbouring lane registers on different
leaves, so a shift path often crosses from one gated leaf to another.
These buffers switch only in shift mode, so they cost area and leakage but
no functional power. Stitching the lanes' chains by leaf once the tree is
built would remove most of them.

Two more trials (T13, T14) drove each leaf whose registers were mostly
input registers (17 leaves, 255 registers) from one or two levels higher.
The input chains kept 903 and 847 buffers, and setup fell to -11.9 ps. The
hold path of ``wr_data[100]`` at FF in T13 shows why: the leaf buffer,
a ``BUFx6f`` driving 16 registers spread along the pin band, takes 41.3 ps,
so the register is still clocked 32.5 ps after the reference pin and needs
three hold buffers. The port leaves need a stronger, shorter leaf before
any move up the tree can help, and the knob was taken out again.

The Vt recovery of ``finish.tcl`` was tried on release 1.0's routed engine
from run S3's build, in a scratch folder. It took 4,853 of the 4,863 SLVT
cells outside the clock tree in its first band and left setup at -1427.5 ps
at SS, although the band is kept only if setup stays above the floor. A
session that read the written SPEF and swapped every such cell read
-180.2 ps, so the band's own check read a wrong slack after the swaps in
the session that extracted. The recovery stays off (``ENGINE_VT_RECOVERY``
unset) until that is found, and release 1.2's SLVT cells are so far the
ones that synthesis and repair chose.

The global route stage of the same build ended with setup -3.0 ps at SS
after repair, hold -0.3 ps at FF, a mean arrival of 282.1 ps at SS, and
eight scan enable pins of the A ring's split gates over the slew limit
(328.9 ps against 320 ps), so the stage failed its electrical check. The
copies load their gates' enable and scan enable nets, which placement had
repaired for one gate each, so the plan now repairs those nets after the
split. The worst setup path is an input again::

    wr_data[179] -> u_ingress.write_values[179]   -3.0 ps at SS
    reference register clock   302.1 ps (late derate)
    capture register clock     260.5 ps (early derate)
    four hold buffers and the port buffer          148.9 ps

At FF an input register at the mean needs about 27 ps of data delay for
hold: the reference pin's early derate and the capture's late derate take
about 16 ps of the 165 ps arrival, the hold uncertainty 10 ps and the
hold time 5.7 ps, against -5 ps of input window and about 10 ps of port
buffer. Without a hold chain the register must be clocked about 26 ps
ahead of the reference at FF, about 40 ps at SS, which is beyond the 30 ps
that the port registers may stand from the mean. The input hold chains
therefore follow from the port window itself, not from a late register,
and removing them needs the engine's port registers clocked apart by
design (the sign-off command's ``[[timing.offset]]``) with the cluster's
budget of section 9.5 moved to match, which is left open.

6. Not Checked
==============

No trial was routed, extracted or judged by the sign-off command, because
the machine's memory was held for run S4's routes. The power figures use
default activity, so the merge gates' real saving (section 8.5 of the
specification) is not measured here.
