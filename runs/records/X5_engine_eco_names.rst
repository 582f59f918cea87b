.. ============================================================================
.. X5_engine_eco_names.rst : engine ECO again with plain net names
.. ============================================================================

=========================================
X5. Engine ECO Again with Plain Net Names
=========================================

Flat timing and the hand-off on runs X3 and X4 stopped on 92 nets in each
engine without parasitics, because the patch step had named the new nets
after the patched RTL's ``flushed_word[*]`` wires (run X4, section 4). The
patch step of commit 0afdb65 names new nets and cells with word characters
only. The engine ECO was run again from the patch step with ``make
eco-engine ECO_CORES=0-11 ECO_THREADS=12`` on the same synthesized netlist,
and replaces run X3 in ``build/eco/engine`` (a copy of X3 is kept outside
the repository).

Every stage gave the figures of run X3: 141 cells from the patch, 125 repair
cells, 418 nets routed with no marker, and on OpenROAD's extraction setup
+9.9 ps at SS and hold +17.9 / +4.9 ps. The whole sign-off with
``--record`` ended as below, with the figures of run X3 (setup +7.2 ps,
hold +3.2 ps at FF, 60,598 cells, 59.5 mW), so ``runs/signoff.csv`` kept
its row.

::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS spgemm_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 266 cells added (at most 1,000), 255 removed (at most 280),
none moved and 824 nets rerouted (at most 2,000). The views were written
again from this run's SPEF, one corner a session, with a LEF equal to the
frozen one.

The cluster of run X4 was streamed with the GDS of run X3, so the cluster
ECO must be run again on this engine before its sign-off, flat timing and
hand-off can stand for the release.

Flat Timing
===========

``make check-flat`` read the sign-off netlist and SPEF of this run for the
four engines and those of the top of run X4, whose only change is the two
buffers on a ``status[6]`` net (``FLAT_ENGINE_RUN=build/signoff/spgemm_engine_eco
FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_eco CHECKS_BUILD=build/checks_x5``).
Every driver was annotated, and every session passed.

=====  ======  ==========  ==========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  ==========
func   SS      +21.4       +21.5
func   TT      +155.3      +10.9
func   FF      n/a         +5.0
shift  SS      +5,423.6    +21.5
shift  TT      +5,560.4    +10.9
shift  FF      n/a         +5.0
=====  ======  ==========  ==========

The worst FF hold is inside the engines (+5.0 ps) and +5.3 ps in the top.
The engines' registers are clocked +21.8 to +28.2 ps after the top's mean.
