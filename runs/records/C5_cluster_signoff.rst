.. ============================================================================
.. C5_cluster_signoff.rst : whole sign-off run of the routed cluster
.. ============================================================================

=============================
C5. Cluster Sign-off Run
=============================

The routed cluster of run C4 was signed off whole, both modes and every
check, with ``signoff run signoff/spgemm_cluster.toml -j 4 --out
build/signoff/spgemm_cluster``. The engine is the macro of run E5, with its
LEF and per-corner Liberty written from its final database by
``flow/cluster/abstract.tcl`` and its GDS merged into the cluster's. Each
engine draws the 60.7 mW of its own sign-off run, and the supplies are fed
at the chip's bumps as the configuration lists them (35 bumps a rail on a
50 um grid, three points on each M9 strap under a 16 um pad). The whole
run took 42 minutes on four cores, 40 of them in DRC and mutants.

1. Verdict
==========

The run ends ``SIGNOFF FAIL``: 20 checks passed, four had nothing to
judge, and ten failed. The checks that failed are listed below with
their figures, in the order of the report.

==============  =============================================================
Check           Failure
==============  =============================================================
``drc``         V6.S.1-2-3, 19,926 markers in the 188 windows checked, in
                the grid's M2 to M7 via stacks (first at 142.53, 346.68 um)
``slack``       hold/func/FF -2.4 ps (1 endpoint); removal/shift -72.0 ps at
                SS, -55.7 at TT, -43.9 at FF (``rst_n``, 4 endpoints);
                hold/shift -3.7 ps at TT (9) and -9.2 ps at FF (38),
                ``s_axi_awaddr[3]`` to ``u_axi_regs.aw_index[1]``
``ir``          VDD 2.475%, VSS 2.444% (limit 2.25%), 17.3 mV
``clocks``      clock slew 63.3 ps at TT (limit 60), one pin, both modes
``electrical``  slew 325.6 ps at SS (limit 320), one pin, both modes
``structure``   ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` unread and
                not listed
``crossings``   ``u_engine*.status[7]`` to ``u_spine*.status[7]`` taken as
                asynchronous, 8 crossings unlisted
``gatesim``     24 of 24 runs fail on ``queue_overflow`` in ``u_engine2``
``levels``      the engine's own run says FAIL
``record``      no row in ``runs/signoff.csv`` (an error)
==============  =============================================================

2. Causes
=========

The DRC markers are the spacing of the V6 cuts that pdngen puts in the
stacks from the M2 rails to the M7 straps, 34 nm apart against the deck's
45 nm. The top's ``add_pdn_connect`` for M2 to M7 has no ``-cut_pitch``,
unlike the connection to the engines' M6 pins (78 nm). The fix is in the
power grid stage, which starts the flow again from the floorplan.

The functional-mode hold miss at FF (-2.4 ps, one endpoint) is a scan
input next to the ingress registers, within the 5 ps hold margin of the
flow that extraction took back. The flow repairs timing in the functional
mode only, with ``scan_en`` and ``test_mode`` left free, so it never sees
the shift mode's own port budgets. There ``rst_n`` reaches the reset
synchronizers' set and reset pins directly (``test_mode`` bypasses them),
with an input delay of 0 against the clk mean, and removal misses by up to
72 ps at SS. The AXI inputs in shift mode count from the mean of ``clk``
and not of ``axi_clk``, which leaves up to 9.2 ps of hold at FF on 38
endpoints.

One scan input net (``u_spine1.wr_data[252]`` SI, 325.6 ps against
320 ps) breaks the slew limit once extracted, and one clock pin
(``u_dispatcher.decode_valid[3]``, 63.3 ps against 60 ps at TT) the clock
slew limit.

The drop is 2.47% on VDD and 2.44% on VSS against the top's share of
2.25%, worst under ``u_engine3`` and ``u_engine1``. The engines draw
60.7 mW each, against the 46.2 mW estimate that the grid was planned on.

The structure check finds ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``
unread, which the configuration does not list. The registers sit at word
offsets, so the bits select nothing, but whether that is allowed is a
matter for the interface specification and it was not listed here. The
crossings check finds ``status[7]`` of each engine without a timing arc in
the engine's view (the pin is written with no arc, likely driven by a
constant inside the engine), so the spine's status register is taken as
the end of an asynchronous crossing.

The gate simulation fails on every run from every start with the assertion
``queue_overflow`` of ``u_merge`` in lane 3 of ``u_engine2``, which is
simulated as RTL beside the top's netlist. It fires at 1,000 (the first
edges), which points at the engine's ``rst_n`` coming from a register of
the top's netlist that starts at a random value or at 1, so that the
assertion's ``disable iff`` is off before reset has reached it. This was
read from the log and not traced further.

The check ``levels`` needs a passing whole run of the engine, whose own run
(E6) fails on its drop. The check ``record`` needs a row in
``runs/signoff.csv``, which only a run with ``--record`` writes.

3. Figures
==========

The main figures of the run are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup slack, func SS / TT / FF   +20.0 / +155.1 / +225.3 ps
Hold slack, func SS / TT / FF    +15.2 / +6.5 / -2.4 ps
Setup slack, shift SS            +1,499 ps
Hold and removal, shift SS       -72.0 ps
Mean ``clk`` arrival SS / FF     413.2 / 247.5 ps
Mean ``axi_clk`` arrival SS/FF   390.4 / 237.1 ps
Clock skew (top's registers)     96.6 ps
Port skew (worst port register)  53.0 ps (limit 62.5 ps)
Clock slew at TT                 63.3 ps
Own cells placed                 19,783 (2,829.6 um2)
Wire length, vias                229,795 um, 187,508
Router violations                0
Power (TT, workload)             245.5 mW, 242.8 mW of it the engines
Drop                             2.475% (17.3 mV)
DRC markers judged / stock       19,926 / 191,604
===============================  ==========================================

4. Not Run
==========

No ECO round was made on the failures above. The run with ``--only`` and
all but DRC, which was to come first, was left out for time, since the
final engine views already existed.
