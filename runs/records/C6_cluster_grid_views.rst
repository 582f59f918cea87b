.. ============================================================================
.. C6_cluster_grid_views.rst : cluster grid trials and engine view check
.. ============================================================================

=====================================
C6. Cluster Grid and Engine Views
=====================================

Run C5 failed on the drop (2.47% against the top's 2.25%), on the spacing
of the grid's V6 cuts, and flat timing at FF missed hold by 24.1 ps from
the top into the engines while the top's own run saw -2.4 ps. This run
sized the grid on the placed floorplan and compared one hold path through
the engine's view and flat. It changes the flow files of commits 776149d
and 9746674 and builds no routed layout.

1. Grid Drop
============

``flow/cluster/grid_drop.tcl`` reads the grid of ``pdn.odb`` alone, gives
each engine 60.7 mW at its M6 pins, feeds each rail at the bump points of
``flow/cluster/bumps.tcl`` and sets the sheet and cut resistances that the
sign-off drop analysis uses. Each grid took 40 s. On the grid of run C5
it gave the sign-off figures to 0.01%, so the top's own cells (2.7 mW) do
not move the drop.

::

    VDD feed points 147
    Worstcase IR drop: 1.73e-02 V
    Percentage drop  : 2.47 %
    VSS feed points 168
    Percentage drop  : 2.44 %

In run C5 the largest segment currents, 7.3 mA, were in M8 and M9 beside
the bump feed points, and every engine took its current at the nodes of its
M6 straps on its centre line. The trials below changed the pitch of one
layer group at a time, with the M6 to M7 and rail stacks cut at 78 nm.

================================  ===========  ======  ======
Grid                              Feed points  VDD     VSS
================================  ===========  ======  ======
C5: M7, M8, M9 at 10.8 um         147, 168     2.47%   2.44%
M7 at 5.4 um                      147, 168     2.30%   2.26%
M8, M9 2.0 um wide at 5.4 um      315          1.39%   1.38%
M8, M9 1.6 um wide at 5.4 um      315          1.59%   1.57%
M7, M8, M9 at 5.4 um, 1.6 um      315          1.46%   1.43%
================================  ===========  ======  ======

Straps of 2.0 um at a 5.4 um pitch leave 0.7 um between them, against the
1.0 um that M8 and M9 need beside wires over 1 um wide, so that row is out.
The grid taken has M8 and M9 of 1.6 um at 5.4 um and M7 as before, because
a denser M7 doubles the rail stacks in the spine for 0.13%.

The via definitions that pdngen wrote were read back from the database.

==============  ==========================  ================================
Connection      Before (run C5)             After
==============  ==========================  ================================
M2 to M7 stack  V6 cuts 34 nm apart         V2 to V6 cuts 46 to 60 nm apart
M6 to M7        V6 46 nm (engines)          unchanged
M7 to M8        V7 46 nm, 21 x 7            unchanged
M8 to M9        V8 74 nm, 14 x 14           unchanged
==============  ==========================  ================================

2. Engine View against Flat Timing
==================================

The path from ``u_spine1.wr_addr[0]`` into ``u_engine1`` at FF, on the
netlists and SPEF of runs C5 and E6, reads as below.

=================================  ===============  ==========
Figure (ps)                        View of run C5   Flat
=================================  ===============  ==========
Clock at the engine's clk pin      177.1            179.4
Hold arc of the view               71.4             n/a
Engine clock to the pin register   n/a              160.3
Engine path, pin to register       n/a              45.3
Slack                              +34.7            -15.9
=================================  ===============  ==========

The view of run C5 was written from the engine database with the
platform's extraction rules, under which the engine's tree had 89.9 to
127.6 ps of insertion at FF. The engine's own sign-off SPEF gives 128.7 to
185.4 ps, as read by ``sta`` on the engine alone, and flat timing reads
that SPEF. The hold arcs of the view were therefore about 49 ps short.
Written from the sign-off SPEF, the same arc reads 106.7 ps and the slack
-8.0 ps. The rest is the 5% derate, which flat timing puts on the engine's
clock (late) and pin path (early), and which ``write_timing_model`` leaves
out of setup and hold arcs even when the view's constraints set it (a trial
with derates in ``engine_view.sdc`` gave the same arc). The top's flow now
adds 12 ps of hold uncertainty at the engines' clk pins for it.

The same views gave the tree builder an engine insertion of 189 to 270 ps
at SS, against 140 to 155 ps before, which is why the engines' registers
were found 57 to 79 ps after the top's mean at FF in run C5.

3. Constant Status Bits
=======================

The writer gives ``status[7:6]``, each a buffer on a tie cell in the
engine, no arc, and the crossings check took them as asynchronous. A
function of 0 in the view did not change that (``--only crossings`` on
the layout of run C5, still 8 crossings). With the clock-to-output arc of
``status[5]`` lent to each tied bit the check passes, and only the pending
row is left over:

::

    FAIL  crossings    3 of 4 items passed, 53 s
            fail pending/*: nothing fails under the pending row spgemm_cluster:crossings: remove the row

The shift-mode reset entry was removed in the same trial, because the
resets are now held at 1 in shift mode.

4. Not Run
==========

The grid figures rest on the grid alone and on the engine power of run E6,
which rests on typical-only SRAM views, so they are estimates. DRC of the
new grid waits for the routed layout.
