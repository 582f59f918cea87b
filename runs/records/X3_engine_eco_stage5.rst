.. ============================================================================
.. X3_engine_eco_stage5.rst : engine ECO with the flush after the register
.. ============================================================================

=============================================
X3. Engine ECO with the Flush After Stage 5
=============================================

Run X2 missed setup by 99.7 ps at SS because the patch put the flush select
and the overflow test in the merge's rounding cycle. The patch of commit
370d1c6 takes both from the stage 5 register instead: the flush selects the
accumulator's write data, and the overflow flag is registered one cycle
after the write (specification, section 14.1). The ECO was applied with
``make eco-engine ECO_CORES=0-7 ECO_THREADS=8`` to the closed engine of run
E9. Every figure is from the stage logs and reports under
``build/eco/engine``.

1. Patch
========

The patch step compared the synthesized netlists of the frozen and the
patched RTL and changed the closed layout as below.

=====================================  ==========  ==========
Item                                   Run X2      This run
=====================================  ==========  ==========
Register and macro inputs compared     20,040      20,040
Inputs changed                         92          184
Registers added                        5           9
Output ports changed                   1           1
Cells added by the patch               731         141
Cells removed                          175         255
=====================================  ==========  ==========

The changed inputs are the 184 fraction pins of the four accumulators'
write data (23 bits, two halves). The added registers are ``write_finite``
and ``overflow_stored`` in each merge and ``status[6]``. The removed cells
are the inverters and buffers that carried the registered fraction bits to
the write data, which the flush select now drives. The new registers were
stitched into the chains, which came out at 2,321, 2,320, 2,320 and 2,320
flops, and legalization moved the new cells 1.49 um on average and 6.09 um
at most.

2. Hold at the Changed Inputs
=============================

The first pass (X3a) repaired hold with the stage's old rule, a 6 ps margin
over every endpoint. The frozen endpoints' global-route estimates read up
to 19.3 ps short on nets that the ECO may not touch, so the repair stopped
without a buffer (RSZ-0064), and once routed and extracted the new write
data missed hold at FF.

::

    final         2026-12-25 08:41  WNS 9.9 ps  hold ss 17.9 ff -1.8 ps  added 143 removed 255 nets 293

    Startpoint: g_lane[2].u_merge.write_word[16]$_SDFF_PP0_
    Endpoint: g_lane[2].u_merge.u_acc.u_macro
    Corner: ff
             -1.8   slack (VIOLATED)

The SRAM's data pins need about 50 ps of hold, which the frozen path's
buffers had given. The repair step now leaves the frozen endpoints under
the margin out of the hold repair (5,740 of them, by false paths in that
session only) and repairs the changed inputs with a margin of 15 ps. It
inserted 123 hold buffers, and the worst changed input then read +82.3 ps
at SS and +15.1 ps at FF with global-route parasitics.

3. Routed and Extracted
=======================

The route rerouted 418 nets in 14 minutes with no marker. The table below
gives the stage's own figures, with OpenROAD's extraction.

=====================================  ==========  ==========  ==========
Figure                                 Run X2      X3a         This run
=====================================  ==========  ==========  ==========
Setup WNS, SS (ps)                     -99.7       +9.9        +9.9
Hold WNS, SS (ps)                      +18.7       +17.9       +17.9
Hold WNS, FF (ps)                      +5.0        -1.8        +4.9
Cells added                            740         143         266
Cells removed                          175         255         255
Nets changed                           1,237       293         416
Router markers                         0           0           0
=====================================  ==========  ==========  ==========

The worst setup path is frozen, as in run E9, and the worst hold paths are
the frozen engine's own at 4.9 ps. ``make check-scan-engine
ENGINE_SCAN_DB=build/eco/engine/final.odb`` shifted 256 bits through each
of the four chains (2,321, 2,320, 2,320 and 2,320 flops) with no mismatch.

4. Sign-off
===========

``make eco-engine-signoff`` ran the whole sign-off of
``signoff/spgemm_engine_eco.toml`` on the final database, with the bench,
coverage, mutants and gate-level runs on the patched RTL and netlist. Every
check passed but ``slack``, whose only failure was the pending row of run
X2, and ``record``. With the row removed, a second whole run with
``--record`` (flow commit ba44fdf) ended as below.

::

    PASS  frozen       5 of 5 items passed, 200 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS spgemm_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off figures are given below against the frozen engine's.

=====================================  ==============  ==============
Figure                                 Run E9          This run
=====================================  ==============  ==============
Setup WNS, SS (ps)                     +7.7            +7.2
Hold WNS, SS / FF (ps)                 +18.0 / +3.1    +17.9 / +3.2
Output hold, ``status[6]``, FF (ps)    n/a             +55.8
IR drop, VDD / VSS                     0.41% / 0.56%   0.41% / 0.56%
Power, TT (mW)                         59.5            59.5
=====================================  ==============  ==============

The worst setup path (``wr_data[207]`` into ``u_ingress``) and the worst
hold path at FF (``wr_data[119]``) are the frozen engine's input paths. The
ECO's engine views were then written from this run's SPEF, one corner a
session (``make eco-engine-views``), with a register arc on ``status[6]``
and a LEF equal to the frozen one.
