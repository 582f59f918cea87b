.. ============================================================================
.. X2_engine_eco.rst : the late change as an ECO on the closed engine E9
.. ============================================================================

=====================================
X2. Engine ECO on the Closed Engine
=====================================

The late change was applied with ``make eco-engine`` to the closed engine of
run E9 (``build/engine/final.odb``), on the ECO flow of commit 16f4d9c and
the patched RTL of commit b00da5c, on two threads. Every figure is from the
stage logs and reports under ``build/eco/engine``.

1. Patch
========

The patch step compared the synthesized netlists of the frozen and the
patched RTL, and changed the closed layout as below.

=====================================  ==========
Item                                   Count
=====================================  ==========
Register inputs compared               20,040
Register inputs changed                92
Registers added                        5
Output ports changed                   1
Frozen nets proved equal and reused    347
Cells added by the patch               731
Cells removed                          175
Nets changed                           1,221
=====================================  ==========

The changed inputs are bits 22 to 0 of ``write_word`` in the four merges,
the added registers the four ``overflow_stored`` flags and ``status[6]``,
and the changed output ``status[6]``. The 731 cells hold 72 buffers that
feed the new logic from frozen nets with three or more new loads. Each new
register is a scan flop, joined to the clock leaf of its nearest register
and stitched into the shortest chain after its nearest flop; the chains
came out at 2,320, 2,319, 2,319 and 2,319 flops. Legalization with every
frozen cell locked moved the new cells 0.82 um on average and 5.58 um at
most. The sign-off checks ``equiv``, ``frozen`` and ``structure`` passed on
the database after the scan step (a configuration outside the repository
that points ``files.odb`` at ``scan.odb``).

2. Repair
=========

The table below gives the timing at SS and FF with global-route
parasitics, in ps.

==============================  ==========  ==========  ==========
Step                            Setup WNS   Hold SS     Hold FF
==============================  ==========  ==========  ==========
Global route, before repair     -275.8      -16.5       -19.3
Global route, after repair      -36.6       -16.5       -19.3
==============================  ==========  ==========  ==========

The worst slack to each group of changed inputs after repair reads as
below.

::

    g_lane[0].u_merge.overflow_stored                            -6.9 ps
    g_lane[1].u_merge.overflow_stored                            -1.6 ps
    g_lane[2].u_merge.overflow_stored                           -36.6 ps
    g_lane[3].u_merge.overflow_stored                           -32.4 ps
    status                                                      970.8 ps
    g_lane[0].u_merge.write_word                                 36.6 ps
    g_lane[1].u_merge.write_word                                -12.1 ps
    g_lane[2].u_merge.write_word                                -15.2 ps
    g_lane[3].u_merge.write_word                                 -6.0 ps

Every setup miss is on the new logic, which the patched RTL places behind
the merge's rounding in the same cycle: the overflow flag and the flush
test both read the rounded exponent, and the flush then gates the fraction.
Repair added 9 buffers (2 on a slew miss, 7 for setup) and resized 199
cells, 145 of them to another threshold flavour of the same cell. The 30
resizes of frozen cells to another footprint were set back. The hold
misses are on frozen scan paths whose routed nets carry no global-route
estimate; they are for the extracted layout to judge.

3. Detailed Route
=================

Global routing had rerouted the 1,228 changed nets, which lost their
wires. The first attempt of the detailed route stopped 14 minutes into its
first pass with DRT-1231 on the scan enable pin of
``g_lane[2].u_lane.u_accumulate.operand_y[18]``, a frozen flop in lane 2's
accumulator with no new cell within 2 um of it, on the buffered
scan-enable net ``net6698``. The route stage now unroutes the net of such a
pin and runs again. The second attempt unrouted the top ``scan_en`` net
(1,455 nets to route), which is not the pin's net, and stopped at the same
pin. The third unrouted ``net6698`` as well (1,456 nets) and passed that
pin. Its first pass ended with 2,324 markers (the trial X1 left 2,058),
and the second pass was running when this record was written.

4. Routed and Extracted
=======================

The third attempt was killed with the session that started it, and the
route was run again from the repaired database by ``make eco-engine
ECO_CORES=0-3,12-14 ECO_THREADS=7`` (seven threads, not the default two).
The detailed route ended with no marker after 21 minutes, and the finish
stage filled, extracted and streamed the GDS.

::

    route         2026-12-25 07:16  nets routed 1456  router markers 0
    final         2026-12-25 07:19  WNS -99.7 ps  hold ss 18.7 ff 5.0 ps  added 740 removed 175 nets 1237

=====================================  ==============  ==============
Figure                                 Global route    Extracted
=====================================  ==============  ==============
Setup WNS, SS                          -36.6 ps        -99.7 ps
Setup TNS, SS                          -362.8 ps       -2,195.3 ps
Hold WNS, SS / FF                      -16.5 / -19.3   +18.7 / +5.0
Mean clock arrival at the flops, SS    n/a             262.7 ps
=====================================  ==============  ==============

Extraction did not recover the setup misses, it tripled them. Every failing
path starts at a merge's ``round_value`` register and ends at
``overflow_stored`` (-99.7 ps in lane 0, -70.3 and -68.0 ps in lanes 3
and 2) or at ``write_word`` (-39.1 ps and less), so the flush select and
the overflow test lengthen the rounding cycle, which the frozen engine
closed with little margin. Sizing and buffering cannot close 100 ps there.
The fix belongs in the RTL patch: take the overflow test and the flush
from the registered word a stage later, in parallel with the SRAM write,
which moves the flag by one cycle and needs the change's timing rule
(specification, section 14.1) to be restated.

``make check-scan-engine ENGINE_SCAN_DB=build/eco/engine/final.odb``
shifted 256 bits through each of the four chains of the routed ECO
database (2,320, 2,319, 2,319 and 2,319 flops, every one inverting) with
no mismatch.

5. Not Run
==========

The ECO views, the cluster ECO and both ECO sign-off runs were not made on
this database, because its setup fails.
