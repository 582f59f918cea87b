.. ============================================================================
.. C9_cluster_closing.rst : post-route closing of the cluster of run C8
.. ============================================================================

=============================================
C9. Post-Route Closing of the Cluster
=============================================

The routed cluster of run C8 (flow commit 8830669, engine E9) missed two
sign-off items: hold at FF by 6.5 ps on 19 endpoints and port skew at SS
(79.0 ps against 62.5 ps). A closing stage, ``flow/cluster/closing.tcl``,
now runs between ``route.odb`` and ``final.odb`` (``closed.odb``, commits
4b8dc45 to c0d17c2). It was run step by step on the database of run C8
with the commands of the make rule, on OpenRCX parasitics of its own. The
layout was then finished, streamed with the E9 engine GDS and judged by
sign-off (``--out build/signoff/cluster_c9b``).

1. Parasitics
=============

OpenRCX with the platform's rules, run on ``route.odb`` of run C8, was
compared once with the sign-off SPEF of that run. The figures below are in
ps. Each pair comes from the flow's own timing session with either SPEF
read, except the sign-off setup figure, which is that run's report. The
30 worst hold endpoints at FF agreed to 0.01 ps.

=======================================  =========  =========
Figure                                   OpenRCX    Sign-off
=======================================  =========  =========
Hold at FF, ``decode_data[58]``          -6.45      -6.45
Hold at FF, 30th worst endpoint          1.11       1.11
Latest port register at SS               571.8      571.8
Mean clock arrival at SS                 492.7      492.7
Setup at SS, out_ready to the egress     23.27      23.3
output gate
=======================================  =========  =========

The margins therefore cover timing alone: 10 ps of hold at every corner,
10 ps of setup at SS, and port registers within 50 ps of the mean. The
setup figure matched only once the stage read the constraints again after
the parasitics. Read before them, ``at_mean_arrival`` picked a reference
register 15 ps later than sign-off's and showed 8.0 ps.

2. Port Skew
============

The 13 late port registers of the egress FIFO and the collector sit on
leaves 88, 89 and 91 to 95 of the ungated register tree. These are the
only leaves in the south half of the spine, fed by two trunks that
``repair_clock_nets`` split after the tree was balanced (``max_length4066``,
``wire4065`` and ``wire4064`` below ``clkbuf_3_2__f_clk_regs``,
``max_length4068`` and ``wire4067`` below ``clkbuf_3_4__f_clk_regs``). No
ungated leaf near the mean lies within 140 um of them, so moving their
clock pins was not possible. The arrivals at SS along one trunk are listed
below (OpenRCX, route of run C8).

=====================================  ===========
Pin                                    Arrival (ps)
=====================================  ===========
``clkbuf_3_2__f_clk_regs/A``           418.5
``max_length4066/A``                   449.0
``wire4065/A``                         472.5
``wire4064/A``                         495.6
Leaves 91 to 95, input                 525.6 to 526.7
Their registers                        565.9 to 570.0
North leaves of the same level, input  451 to 461
Their registers                        484 to 499
=====================================  ===========

The stage hangs the first buffer of each split chain from the net above
its own tree buffer, which sits beside it, and gives the chain
``BUFx12f_ASAP7_75t_SL`` and the leaves below it ``BUFx6f_ASAP7_75t_SL``.
Placement estimates put the late registers at +44 to +46 ps for the new
parent alone, +31 to +38 ps with the chain resized and +13 to +24 ps with
the leaves too. Routed and extracted, they came to +35 to +37 ps, as the
table shows. Each figure is the largest distance of a port register from
the mean of the 4,151 registers of clk.

======  ==========================  ==========================
Corner  Run C8                      This run
======  ==========================  ==========================
SS      79.0 (``packet_sent``)      37.1 (``out_valid_q``)
TT      60.1 (``read_index[2]``)    35.8 (``out_valid_q``)
FF      51.3 (``read_index[2]``)    37.2 (``out_valid_q``)
======  ==========================  ==========================

The clock skew among the top's registers at SS, as sign-off gives it, fell from
114.9 ps to 80.4 ps.

3. Hold
=======

The registers moved earlier launch into many neighbours, so hold was
repaired after the clock change: in functional mode with SS and FF loaded
(setup kept 10 ps at SS, axi_clk aside), at FF for axi_clk alone, and in
shift mode at FF and at SS. Nets changed by an earlier step carry no
parasitics until the route. The sessions put in 486, 0, 104 and 1 delay
cells. At 442 endpoints under 10 ps at FF against about 200 before the
change, the clock change cost most of them.

4. Route
========

Detailed routing of the changed nets alone failed. With 17 clock nets
without wires, the router's first pass reached 404,835 markers at 60%,
and 247,319 at 20% with a full global route in the session, as if it took
every net as new beside the old wires. Both were stopped. The route step
therefore drops every signal wire and routes the block again from a new
global route. That took 61 minutes on four threads and ended with no
router marker and no antenna violation. DRT-1231 did not occur.

The full route moved hold slack at FF by up to 14 ps. The worst was
-3.9 ps on ``decode_data[55]`` with 94 endpoints under 10 ps. The swap
step then gave 94 launching flops the RVT cell of their own footprint
(24 ``port_data``, 35 spine ``wr_data`` and ``wr_addr``, 28 in the egress
FIFO and 7 others), which needs no new wire, and left setup at SS
unchanged.

5. Stage Result
===============

The judge step timed the final database one corner and mode a session.
The figures are in ps.

=====================  ========  ========  =========  ===========  ==========
Session                Setup SS  Hold      Under 10   Port skew    Verdict
=====================  ========  ========  =========  ===========  ==========
SS, functional         +29.6     +26.1     0          37.1         met
TT, functional         n/a       +15.3     0          35.8         met
FF, functional         n/a       +5.8      6          37.2         missed
SS, shift              n/a       +26.1     0          n/a          met
TT, shift              n/a       +15.3     0          n/a          met
FF, shift              n/a       +5.8      3          n/a          missed
=====================  ========  ========  =========  ===========  ==========

At FF six endpoints stay under the 10 ps margin, though none fails:
``decode_data[55]`` at +5.8 ps, whose launching flop and inverter are RVT
already, ``u_engine2/scan_in[2]`` at +7.8 ps, ``load_full[9]`` and
``load_full[8]`` at +8.2 and +8.5 ps, ``port_data[10]`` at +9.0 ps and
``u_engine0/scan_in[0]`` at +10.0 ps. The engine pins carry the flow's
12 ps of extra hold uncertainty, which sign-off does not add. The stage
therefore stops in its FF judge sessions, as it must, and ``closed.odb``
was copied from ``closing_swapped.odb`` by hand to carry the layout to
sign-off. Another hold round needs another full route.

6. Sign-off
===========

Sign-off ran every layout, timing and power check but drc on the final
database (``--out build/signoff/cluster_c9b``). Every item of slack and
clocks passed, and both checks failed only on their pending rows, which
were then removed. The other 19 checks passed, lvs, routing, equiv,
electrical, crossings, power and ir among them. The run ends as below.

::

    FAIL  slack        33 of 34 items passed, 463 s
            fail pending/*: nothing fails under the pending row spgemm_cluster:slack: remove the row
    FAIL  clocks       13 of 14 items passed, 705 s
            fail pending/*: nothing fails under the pending row spgemm_cluster:clocks: remove the row
    SIGNOFF FAIL spgemm_cluster (not signed off): 19 passed; failed: slack, clocks; not applicable:
      antenna; not run: bench, coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, levels, goals,
      faults, record

The figures of both runs are compared below, in ps unless marked.

==============================  ===========  ===========
Figure                          Run C8       This run
==============================  ===========  ===========
Setup, SS                       +23.3        +29.6
Hold, SS                        +16.2        +26.1
Hold, TT                        +5.9         +15.3
Hold, FF, both modes            -6.5 (19)    +5.8
Port skew, SS                   79.0         37.1
Port skew, TT                   60.1         35.8
Port skew, FF                   51.3         37.2
Mean clock arrival, SS          492.7        493.4
Clock skew, SS                  114.9        80.4
Clock slew at a register, TT    34.2         32.4
Top's placed cells              22,019       22,610
IR drop                         1.59%        1.59%
==============================  ===========  ===========

DRC ran on the same GDS in a run of its own (``--only drc --out
build/signoff/cluster_c9_drc``) and passed on 188 windows in 44 minutes,
with no marker in a rule that stock blocks keep clean.

::

    PASS  drc          3 of 3 items passed, 2643 s
            note: the deck ran on 188 of the die's 936 windows; --seed draws others

A first sign-off (``build/signoff/cluster_c9``) timed the same figures,
but its database came from the swap session, written after extraction,
which drops the router's patches. There lvs found six M2 shapes missing
from the GDS, and routing found 13,823 Min_Area markers on M2 among
others. The swaps are now made in a session that extracts nothing
(commit 11952cc), and the run above is on that layout.

7. Flat Timing
==============

``make check-flat`` ran on the netlist and SPEF of sign-off run
``cluster_c9b`` and on those of the engine's run E9, at SS, TT and FF in
both modes (``CHECKS_BUILD=build/checks_c9``). Every session passes.

==============================  ==========  ==========
Figure                          Run C8      This run
==============================  ==========  ==========
Engines after the top's mean,   +22 to +42  +28 to +38
FF (ps)
Setup, func SS (ps)             +21.0       +21.0
Hold, func SS (ps)              +16.2       +21.5
Hold, func TT (ps)              +5.9        +11.0
Hold, func FF (ps)              -6.5        +5.0
Failing endpoints, func FF      19          0
==============================  ==========  ==========

The worst hold at FF, +5.0 ps, lies inside each engine (``u_b_buffer``
scan paths), where flat timing reads hold a few picoseconds worse than the
engine's own run. Inside the top it is +5.8 ps on ``decode_data[55]``, as
sign-off has it. No path between the top and an engine is among the 2,000
worst endpoints of a path group at any corner. Shift mode reads the same
hold figures, and its setup is over 5,400 ps.

8. Not Run or Open
==================

The closing stage has not run end to end under make. Its steps were run by
hand with the rule's commands and environment, the judge sessions on one
thread each and side by side. The skew step ran on an earlier, uncommitted
form of the script that read the constraints once, before extraction. Its
edits rest on clock arrivals alone, which that does not change. The judge
fails at FF in both modes, as section 5 gives, so ``make closed`` stops
there until another hold round and full route are run. The RVT swaps reached every flop that could take
one, so that round needs delay cells at ``decode_data[55]`` and the
ingress paths of ``load_full[8]`` and ``load_full[9]``.

The hold sessions timed the 17 changed clock nets without wires, which put
the moved registers about 50 ps earlier than they came out once routed.
Their delay cells on paths out of those registers are therefore more than
needed, and the placement estimates of the clock change were 13 to 24 ps
optimistic. Detailed routing of the changed nets alone did not work on
this block (section 4), so every closing round costs a full route of about
an hour.

The RTL checks (bench, coverage, mutants, gatesim) were not run on this layout,
whose netlist gained 591 delay cells and 94 swapped flops (equiv passes). No whole run with ``--record`` was made, and levels
was not run here.
