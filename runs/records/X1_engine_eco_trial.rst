.. ============================================================================
.. X1_engine_eco_trial.rst : the late change as an ECO on run E6's engine
.. ============================================================================

=====================================
X1. Engine ECO Trial on Run E6
=====================================

The late change (flush of subnormal merge results and the sticky overflow
flag on ``status[6]``) was applied with the ECO stages of ``flow/eco/`` to
a copy of run E6's routed engine, before the closed engine existed. The RTL
was the patched copy of commit b00da5c, synthesized with the engine's own
settings. The stages ran on two threads and were
stopped in the second pass of detailed routing, once the real closed
engine (run E9) was ready.

1. Patch
========

Both synthesized netlists were cut at their registers and macros and
proved against each other output by output. The patch step's report reads
as below.

::

    sequential cells, frozen     9300
    sequential cells, new        9305
    pairs under another name     26
    inputs compared              20040
    registers added              5
    register inputs changed      92
    output ports changed         1
    new cells                    726
    tap buffers                  72
    frozen nets proved, reused   724, 347

The 92 changed inputs are the fraction bits 22 to 0 of ``write_word`` in
the four merges. The sign and exponent bits keep their function, so the
rounding logic stays and only 175 gates that fed nothing but the old
fraction bits (and the tie buffer of ``status[6]``) were removed. Synthesis
had merged equal registers of lanes 2 and 3 the other way round and
renumbered 16 unnamed ones, which the pairing by neighbouring registers
resolved (26 pairs). Random simulation found 1,271 frozen nets that looked
equal to a net of the new cones, and the miter proved 724 of them; the
others were near-constant nets that 256 random words do not tell apart.

2. Placement, Scan and Repair
=============================

The new cells were legalized with every frozen cell locked, moving 1.00 um
on average and 6.45 um at most. The five new registers went into the
shortest chains, which came out at 2,320, 2,319, 2,319 and 2,319 flops,
each on the clock leaf of its nearest register.

The table below gives the timing at SS and FF with global-route
parasitics, in ps.

==============================  ==========  ==========  ==========
Step                            Setup WNS   Hold SS     Hold FF
==============================  ==========  ==========  ==========
Global route, before repair     -218.7      -21.3       -22.3
Global route, after repair      -30.4       -21.3       -22.3
==============================  ==========  ==========  ==========

The setup misses are all on the new logic: ``overflow_stored`` (-218.7 ps
in lane 0) and the flushed ``write_word`` bits (-109.1 ps in lane 0). Both
sit behind the merge's rounding in the same cycle, which the patched RTL
asks for (the overflow flag and the flush test read the rounded exponent).
Repair added 6 buffers and resized 129 cells, 96 of them to another
threshold flavour; 27 resizes of frozen cells to another footprint were set
back. The hold misses are on frozen scan paths whose nets are held, and
read the same before and after; run E6 had +5.0 ps of hold at FF once
extracted, so they come from the global-route estimate.

3. Detailed Route
=================

1,404 nets had no wire. Pin access took 11 minutes and the first pass 24.5
minutes on two threads, ending with 2,058 markers (the frozen engine's
first pass, routing everything, left 18,076). The run was stopped in the
second pass, so no routed figure, extraction or sign-off comes from this
trial.
