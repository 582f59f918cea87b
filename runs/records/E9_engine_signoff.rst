.. ============================================================================
.. E9_engine_signoff.rst : engine rebuilt on the macro grid, signed off
.. ============================================================================

============================================
E9. Engine Rebuilt on the Macro Grid, Signed
============================================

The engine was rebuilt from the power grid stage with the macro grid of run
E7, the minimum input delay of run E8 and the fixes below, and signed off.
Synthesis, floorplan and scan replacement were not run again. Each stage
ran on 8 threads pinned to cores 4 to 11, by calling its script as the make
rule does (``taskset -c 4-11 openroad -exit -no_init -threads 8
flow/engine/STAGE.tcl``), and the GDS by ``make -f flow/engine.mk
build/engine/final.gds`` with the routed databases given as ``-o``. The
sign-off run was

::

    taskset -c 4-11 signoff run signoff/spgemm_engine.toml -j 8 \
        --out build/signoff/spgemm_engine --record

on commit b86c896, and its verdict is SIGNOFF PASS.

1. Causes and Fixes
===================

The 73 slew misses of run E7 were loads of ``net5416``, a ``BUFx10`` that
global placement's timing repair had put in the fan-out of lane 2's
``stage3_a_offset[0]`` register (210 loads in three buffers, one of them
with 111). No fanout limit was set, and no stage after global routing
repaired with any margin, so the longer detailed route took it to 368 ps.
The flow now sets ``set_max_fanout 32``, which both placement repairs
honour (five fanout misses repaired in global placement), repairs slew and
capacitance to 80% of their limits after global routing, and stops that
stage on any slew, capacitance or fanout miss left, clock pins included.

The clock pin at 60.1 ps of slew at TT sat on a leaf of six ``u_a_ring``
flops spread over 23 x 59 um, which the builder's own clustering (up to 50
um) allowed. The same pin read 65.6 ps at SS and 57.8 ps at FF, so the
slew is the wire's. The tree is now built with leaves of at most 16 sinks
and 20 um, and the flow holds clock pins to 60 ps at SS by
``set_max_transition -clock_path``, which global routing's gate counts.
The builder itself does not read that limit.

The first sign-off run of this layout failed setup at SS by 1.5 ps on two
input paths (``wr_data[130]``), where the flow's own extraction read
+0.9 ps. The input paths carry three or four RVT hold buffers, one more
than run E6 on some pins because of the -5 ps minimum. The final stage now
swaps RVT buffers on paths under 10 ps of setup to LVT of the same
footprint, from the pin inward, while the endpoint keeps 5 ps of hold at
SS and FF. It made 42 such swaps and 38 hold swaps, with no new wire. That
first run also failed ``ir`` on the stale ``spgemm_engine:ir`` row of the
pending list, which was removed.

2. Stages
=========

The flow's figures at each stage are given below (SS setup, 40 ps
uncertainty, in ps).

==============================  =========  =========  =========
Stage                           Setup      Hold SS    Hold FF
==============================  =========  =========  =========
Placement                       +15.4      n/a        n/a
Tree built, repaired            -1.5       +12.1      +0.5
Global route, repaired          +6.4       +11.8      +0.1
Routed, extracted               +0.9       +13.9      -0.7
After hold and setup swaps      +10.0      +18.0      +4.9
==============================  =========  =========  =========

Global routing ended with no overflow (M2 48.7%, M3 51.7%) and no slew,
capacitance, fanout or clock slew miss. Detailed routing took 36 minutes,
with 12,171 markers after the first pass, then 1,861, 1,015, 13 and none.

3. Sign-off
===========

The figures of the passing run against run E6 are given below
(``report.json``). Slack, power and IR drop rest on the typical-only SRAM
views and are estimates.

==============================  ==================  ==================
Figure                          E6                  E9
==============================  ==================  ==================
Setup slack, func SS / TT / FF  +16.9 / +76.7 /     +7.7 / +73.2 /
                                +109.7 ps           +106.8 ps
Hold slack, SS / TT / FF        +16.1 / +11.3 /     +18.0 / +11.0 /
                                +5.0 ps             +3.1 ps
IR drop, VDD / VSS              1.34% / 1.29%       0.41% / 0.56%
Clock slew, worst (TT)          43.4 ps             43.9 ps
Mean clock arrival (SS)         260.3 ps            262.0 ps
Clock skew, port skew           67.3, 19.3 ps       76.0, 13.6 ps
Worst slew (SS)                 under 320 ps        273.7 ps
Power (macros)                  60.7 mW (42.1)      59.5 mW (42.1)
Placed cells, cell area         60,236, 8,441 um2   60,587, 8,295 um2
Utilization                     69.7%               68.9%
Router markers, DRC markers     0, 0                0, 0
Verdict                         FAIL (ir, record)   PASS
==============================  ==================  ==================

::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  clocks       10 of 10 items passed, 467 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  ir           2 of 2 items passed, 761 s
    SIGNOFF PASS spgemm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A further run without ``--record``, into
``build/signoff/spgemm_engine_check``, passed every check, ``record``
included (29 passed).

The engine's assertions were then armed only once the engine has seen its
reset (commits d568e22, f48a0d9 and 1663606), which changes no synthesized
cell. The ``levels`` check of the cluster reads the engine's run on the
current RTL, so the same layout was signed off again on commit 80bfe32 into
``build/signoff/spgemm_engine``: SIGNOFF PASS, 29 checks passed, ``record``
included, with the same figures (setup +7.7 ps, hold +3.1 ps at FF). The
cluster's ``levels`` check then passed (``build/signoff/levels_c8``).

``make check-measures-engine`` on this database with the SS SPEF of the run
passed: mean arrival at the flops 280.1 ps (late) against 300 ps, port
register spread 21.3 ps against 60 ps, SLVT 9.2%. Skew over all flops
(80.6 ps) and the latest flop (323.3 ps) were reported and are not judged.

4. Not Checked
==============

DRC ran on 41 of the 204 windows, and 14,716 markers in rules that stock
blocks break were not judged. LVS traced metal and vias only, with the
SRAMs as black boxes. The ``rtl`` proof left 11 of 29,886 compare points to
random simulation. The tree's wider flop skew (76.0 ps against 67.3 ps in
run E6) comes from the smaller leaves on the gated branches and was not
worked on. Flat timing with the cluster was not run on this engine, and the
windows of run E8 were not measured again on it. The hold slack at FF
(+3.1 ps) is below the 4 to 6 ps by which flat timing read hold inside
an engine worse than the engine alone.
