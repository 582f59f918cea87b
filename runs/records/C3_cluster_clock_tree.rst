.. ============================================================================
.. C3_cluster_clock_tree.rst : cluster clock tree and post-tree repair
.. ============================================================================

==================================
C3. Cluster Clock Tree at 1.25 ns
==================================

The clock tree of the cluster was built on the placed database (placement
density 0.45, see run C4) with the engine's views written from its final
routed database of run E5, one corner a session. Clock wires were estimated and routed on M5 and M6 only, with the
wire resistance of those layers in place of the platform's 51 ohm/um. The
tree builder takes each engine's longest clock tree path from its view as
insertion delay, so the engines' clk pins are reached early. The register
tree then starts behind a chain of delay buffers. Every figure below is
from ``build/cluster/cts.log`` and the hold session logs beside it.

1. Tree as Built
================

The tree builder put the four engines and the 14 clock gates on one macro
tree and balanced each gate against the ungated registers with delay
buffers (41 in all). Two faults were found in the first report at SS.

* The AXI gate ``u_clock_divider.u_axi_clock_gate.u_icg`` is the source of
  ``axi_clk``, which is built as a tree of its own. The builder saw the
  gate as a sink with nothing below it and padded it with 21 delay buffers,
  so the AXI registers were clocked 370 ps after the mean of ``clk``
  (818 ps against 449 ps).
* The engines' registers, taken as the clk pin plus the middle of the
  engine's insertion range, came 26 to 53 ps before the mean, and hold at
  ``u_engine1``'s outputs had 5.5 ps left against 198 ps at its inputs.

With the engine views of the placed engine (a trial tree inside the
engine), the same tree had a mean insertion of 653 ps at SS, because the
trial tree's longest path was 418 ps. The final views brought it to 449 ps.

2. Trims
========

``balance.tcl`` trims the tree after it is built, at SS. Each gated branch,
the AXI branch included, is brought to the mean arrival of ``clk`` at the
top's registers: a late branch loses buffers of the delay chain ahead of
its gate, and an early one gets ``BUFx4`` cells ahead of the gate. Each
engine then gets ``BUFx4`` cells ahead of its clk pin while the hold slack
of its inputs exceeds that of its outputs by more than two buffers' worth.
The hold arcs of the view place the engine's pin registers, which is why
the engines are centred on hold and not on the middle of their insertion
range.

The table below gives the arrivals at SS before and after the trims.

=================================  ===============  ===============
Figure (SS)                        As built         Trimmed
=================================  ===============  ===============
``clk`` insertion, min/mean/max    406/449/496 ps   400/446/496 ps
``clk`` skew at the top's flops    89.4 ps          95.2 ps
``axi_clk`` mean, from ``clk``     +369.5 ps        -6.2 ps
Gated branches, from the mean      -33 to +22 ps    -12 to +9 ps
Engine registers, from the mean    -53 to -26 ps    +1 to +27 ps
Engine hold, inputs                151 to 198 ps    113 to 120 ps
Engine hold, outputs               5.5 to 45 ps     70 to 77 ps
Delay buffers ahead of engines     0                7
=================================  ===============  ===============

At FF the trimmed tree reads 237/264/302 ps for ``clk`` and 262 ps for
``axi_clk``, so the AXI branch stays balanced there too. The skew grows
by 6 ps with the trims because two gated branches that were early now sit
on the mean while the ungated register tree keeps its own spread.

3. Repair
=========

Setup and hold at SS are repaired in the session that builds the tree.
Hold is then repaired with SS and FF loaded, and last at FF alone. With
both corners loaded, OpenSTA gives ``axi_clk`` the latency of the other
corner up to its gate (370 ps at SS against 439 ps with SS alone), so the
two-corner session leaves the AXI clock's hold out and the FF session
takes it. A first trial repaired FF hold in a session without SS, which
put hold buffers on the ingress inputs ahead of the dispatcher's decode
logic and cost 85 ps of setup at SS.

The kit's delay cells ``HB1xp67`` to ``HB4xp67``, barred with every
``*xp*`` cell, are freed for hold repair alone. Hold at the ingress and
AXI inputs is large because a port delay counts from a reference register
whose latency takes the late derate while the capturing register takes
the early one, which costs about 10% of the insertion delay.

=========================  =========  =========  =========
Session                    Setup SS   Hold SS    Hold FF
=========================  =========  =========  =========
Tree and trims             -19.7      -75.3      n/a
SS repair                  +5.2       +4.7       n/a
SS and FF hold repair      -2.8       +20.1      +5.0
FF hold repair             n/a        n/a        +5.0
=========================  =========  =========  =========

The figures are in ps, with ``scan_en`` and ``test_mode`` free and their
setup left out, as in the flow. The repairs added 1,782, 2,147 and 11 hold
cells in the three sessions, as the resizer counts them. The -2.8 ps of
setup left at SS is taken back at the global route (run C4).

4. Open Points
==============

The skew at the top's registers stays near 100 ps at SS, most of it
inside the ungated register tree, and the scan chains pay for it with hold
cells. OpenSTA's warnings on the fast RVT views (STA-1111, timing groups of
``XOR2``, ``XNOR2`` and ``HAxp5`` not found) are read only in the
two-corner session.
