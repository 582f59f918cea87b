.. ============================================================================
.. X6_cluster_eco_x5.rst : cluster ECO on the engine of run X5
.. ============================================================================

==========================================
X6. Cluster ECO on the Engine of Run X5
==========================================

The cluster ECO was run again on the closed cluster of run C9 with the views
and GDS of the engine of run X5 (``make eco-cluster ECO_CORES=0-3
ECO_THREADS=4``), and replaces run X4 in ``build/eco/cluster``. Judge and
repair gave what they gave in run X4: every ``status[6]`` path meets setup
and hold at SS and FF, and the net from ``u_engine3`` reached 343.6 ps of
slew at ``_19157_/A``, so two buffers were put on it (RSZ-0038). The route
step is new.

1. Rerouted Nets
================

Run X4 missed the ECO's own bound of 20 rerouted nets with 73. A comparison
of the DEF of the closed cluster with that of run X4 showed that 50 of the
71 changed nets were clock nets, most of them far from any ``status[6]``
net (the egress FIFO's gated clocks at y = 33 to 88 um, for example). Two
detailed routes of the closed database with nothing unrouted, each stopped in
its first pass by DRT-1231 (below), told the cause apart.

====================================  ==============================
Route of the closed database          Router markers at 60% of pass 0
====================================  ==============================
As closed                             82
Clock rule lifted from every net      0
====================================  ==============================

The clock nets carry the tree's double-spacing rule (``CTS_NDR_0`` and its
copies), and their wires narrow to default spacing where they reach a pin
(``TAPER`` in the DEF). The router drops that taper when it reads a routed
wire back, so it finds its own wires too close to their neighbours at the
pins, and tears up each such neighbourhood in its later passes. Run X4's
route began with 166 markers after pass 0, 110 of them metal spacing on M1
and M2, which took three more passes.

The route step now sets the spacing of each layer of the clock rules to
that layer's own for the route and puts it back after, so the rules stay on
the nets. A first try that lifted the rule from the nets instead changed the
geometry of only five nets, but wrote 46 clock nets back with every segment
tapered, and a second try with the rule's spacing lowered still wrote the
46 nets without their pin tapers. The step therefore keeps a copy of each
clock wire before the route and puts it back when the routed wire has the
same shapes once rule and taper marks are left out. It reported

::

    Router violations: 0
    Clock wires unchanged by the route: 49 of 49

The route met 54 markers after pass 0 and none after pass 2, in 6.5
minutes after a first attempt that stopped on DRT-1231 at the scan enable
pin of ``u_spine1.wr_data[100]``. That stop is the closed database's own:
the same error stopped both routes of the closed database in the table
above, with no ECO cell in it, so the note of run X4 that put it on a new
buffer was wrong. The DEF of this run differs from the closed one in five
nets, the four ``status[6]`` nets and the scan enable net ``net3352``, and
has the two new nets of the buffers.

The ECO's new wires keep default spacing to the clock wires, because the
route saw the clock rules at default spacing. Sign-off's routing check
holds such nets to the LEF's spacing in any case.

2. Judge Session
================

The judge step's summary line read setup +18.0 ps at SS and hold -167.0 ps
at FF. Its worst hold paths were all on ``axi_clk`` (``u_axi_regs.aw_index[2]``
from ``scan_in[3]``), whose registers that session clocked at 495.5 ps
against about 287 ps in the hand-off and flat timing, while the worst
``clk`` endpoint was +5.8 ps, the closed cluster's figure. The judge only
decides on the ``status[6]`` paths, which are on ``clk``, and the repair
session holds every other net, so the figure changed nothing.

Two causes were found after this run, both known from the closing stage.
The judge read the constraints once, before extraction, so its port
references were picked without parasitics (setup +18.0 ps against
sign-off's +29.6 ps), and with SS and FF loaded together ``axi_clk`` takes
the slow latency up to its gate at FF as well. The judge now reads the
constraints again after extraction and leaves the hold of ``axi_clk`` to
sign-off, as the closing stage does. A judge-only run of the new script
(commit after this run, scratch folder) read setup +29.7 ps at SS and hold
+26.1 / +5.8 ps at SS and FF, and wrote a ``status[6]`` report and a list
of failing loads byte for byte equal to this run's, so the repair and the
route of this run stand.

3. Sign-off
===========

The whole run of ``signoff/spgemm_cluster_eco.toml`` with ``--record``
(``--out build/signoff/spgemm_cluster_eco``, commit a7028fd) ended as
below.

::

    PASS  frozen       4 of 4 items passed, 97 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS spgemm_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The command wrote the run's figures into ``runs/signoff.csv``. The table
compares the run with the closed cluster and with run X4.

==============================  ==============  ==============  ==============
Figure                          Run C9          Run X4          This run
==============================  ==============  ==============  ==============
Setup WNS, SS (ps)              +29.6           +30.0           +29.6
Hold WNS, FF (ps)               +5.8            +5.3            +5.8
Worst slew, SS (ps)             284.1           311.3           311.3
Port skew, SS (ps)              37.1            n/a             37.1
Cells added / removed / moved   n/a             2 / 0 / 0       2 / 0 / 0
Nets rerouted                   n/a             73              7
==============================  ==============  ==============  ==============

The worst slew stays on the scan enable pin of ``u_spine2.status[5]``
(311.3 ps against 320 ps), on the scan enable net that the route step
routes again after DRT-1231. The mutant run kept its three known survivors
(27 of 30, 20 of 20 control), among them the conversion of a subnormal
stored value that the change leaves without a use.

4. Flat Timing and Hand-off
===========================

``make check-flat`` read the sign-off netlists and SPEF of this run and of
run X5 (``FLAT_ENGINE_RUN=build/signoff/spgemm_engine_eco
FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_eco CHECKS_BUILD=build/checks_eco``).
Every driver was annotated, and every session passed.

=====  ======  ==========  ==========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  ==========
func   SS      +21.4       +21.5
func   TT      +157.4      +10.9
func   FF      n/a         +5.0
shift  SS      +5,424.0    +21.5
shift  TT      +5,560.7    +10.9
shift  FF      n/a         +5.0
=====  ======  ==========  ==========

The worst FF hold is inside the engines (+5.0 ps) and +5.8 ps in the top,
the figure of the closed cluster.

``make handoff`` then wrote every view from the databases of runs X5 and
X6 and their sign-off runs, and each of the twelve SDC checks (two levels,
two modes, three corners) and the flat set at SS, TT and FF passed.
``make handoff-check-bad`` failed on the renamed port and on the missing
delays, as it must. The slack that the checks read is in the integration
notes, section 2. The pin table written from this run's database equals
the one in the repository. ``make check-scan`` on both ECO databases shifted
through every chain: the engine's four chains hold 2,321, 2,320, 2,320 and
2,320 flops (9,281, the frozen 9,272 and the nine registers that the
change adds), and the top's four chains
hold 1,339, 1,339, 1,338 and 131 flops, with each engine's chains passed
through the engine's stub. Both shift simulations passed.

5. Flat Database
================

``make handoff`` now also writes the flat database of the cluster
(``flow/handoff/flat_db.py`` under ``openroad -python``): the top's cells and
wires of this run and the 247,370 cells, wires and grid of each engine of
run X5 moved into place, with the engines' pins kept as shapes on the nets
that reach them. The script ran in under two minutes and wrote 1,339,287
cells and 268,006 nets. Its DEF was streamed to GDS with the cell libraries
and compared with the hand-off cluster GDS layer by layer (``make
handoff-flat-check``).

::

    flat xor layer 40/0: flat 652649 shapes, cluster 652649, differing 0 (0.0000 um2)
    flat xor layer 40/251: flat 0 shapes, cluster 1096, differing 0 (0.0000 um2), 1096 cluster pin shapes not pins in the flat layout
    flat xor layer 60/251: flat 0 shapes, cluster 1324, differing 0 (0.0000 um2), 1324 cluster pin shapes not pins in the flat layout
    FLAT XOR PASS

Every drawn layer matched shape for shape, and the top's pins are pins in
both. The first comparison failed on the pin layers 40/251 and 60/251,
where the engines' pins are pins in the cluster GDS and plain wire in the
flat one, so the pin layers are now held to one side only: every pin of the
flat layout must be a pin of the cluster. The comparison took 20 minutes on
four threads. Against the GDS of run C9, which has neither change, it
failed as it must, with ``FLAT XOR FAIL: 21 layers differ`` (16,159 shapes
on layer 18/0, for example).

A whole ``make handoff`` then ran again from an empty hand-off folder with
the flat database and its comparison in it (``HANDOFF_CORES=0-3
HANDOFF_XOR_THREADS=4``). Every check passed, and it took 33 minutes, 20 of
them in the comparison.
