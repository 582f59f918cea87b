.. ============================================================================
.. P1_engine_spares.rst : spare cells in the engine with the late change
.. ============================================================================

===========================================
P1. Spare Cells in the Engine (Release 1.1)
===========================================

The spare stage (``make spare-engine``, ``flow/spare/spares.tcl``) ran on
the engine with the late change, rebuilt from a clean build
folder with the committed flows of release 1.0. The rebuilt engine and its
late change gave the sign-off figures of run S2 to the last digit (setup
+7.658 ps and +7.192 ps, hold at FF +3.072 ps and +2.799 ps), and the
routed engine picture came out byte-identical to the committed one, so the
start of this run is release 1.0's engine.

1. Stage
========

The stage locked every cell, removed the fillers, placed 32 islands of 22
cells on the grid of the specification's section 16 (six of them moved off
the macros' halos onto free rows), tied every spare input to one of its
island's two ``TIELOx1`` cells, joined each of the 64 spare flops' clock
pins to the nearest leaf of the tree, placed fill again and routed only
the new and changed nets.

::

    Spare cells                   704
    Islands                        32
    Islands moved to rows           6
    Tie nets                       64
    Clock leaves joined            53
    Nets routed                   117
    Router markers                  0

2. Sign-off
===========

The whole sign-off run of ``signoff/spgemm_engine_spare.toml`` passed
(``--record``, 30 checks). The frozen check found outline, pins, pin order
and placement unchanged from the released database, and the goals held
(704 cells added against 704, none removed or moved).

::

    SIGNOFF PASS spgemm_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures below are the command's. Every figure that rests on the
typical-only SRAM views is an estimate.

==========================  ==============  ==============
Figure                      Released (S2)   With spares
==========================  ==============  ==============
Setup, SS (ps)              +7.192          +7.821
Hold, SS / FF (ps)          +17.9 / +2.799  +18.1 / +2.927
Clock latency (ps)          262.4           263.0
Clock skew (ps)             76.1            79.3
Clock slew at TT (ps)       43.9            45.5
Port skew, SS (ps)          13.6            13.3
IR drop                     0.558%          0.558%
Power, TT (mW)              59.48           59.53
Cells added                 n/a             704
Nets rerouted               n/a             350
==========================  ==============  ==============

The router rerouted 233 nets beside the 117 that the stage changed, to
give the new pins access, as the late change's route did. Clock latency
and skew are the command's figures over every register, the 64 spare
flops included. The project's own measure of mean clock arrival
(specification, section 9.6, 280.5 ps with the late change in run S2) was
not run on this database.

3. Not Checked
==============

The project's scan shift, flat timing and measures were not run on the
engine with spares. The spare flops are outside the
chains, so the chains are those of release 1.0.
