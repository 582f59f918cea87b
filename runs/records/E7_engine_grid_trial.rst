.. ============================================================================
.. E7_engine_grid_trial.rst : denser macro straps against the engine's IR drop
.. ============================================================================

=========================================
E7. Engine Grid Trial Against the IR Drop
=========================================

Run E6 failed ``ir`` at 1.34% (9.41 mV) against the engine's share of
0.75%, with the drop at the narrow macros. This trial changed the power grid
stage only and rebuilt the engine from it with the flow of commit e08143e, in
a separate build folder. The change is not committed, because the layout it
gave fails two other checks (below). The next engine run starts from it.

1. Change
=========

The mask SRAMs (``fakeram7_64x21``) and the accumulator register files
(``fakeregfile_64x64``) got a macro grid of their own in ``pdn.tcl``, with
M5 straps of 0.12 um at a pitch of 1.08 um over each macro, joined to the
M4 supply bars below and to the M6 straps above. The value SRAMs kept the
default macro grid.

::

    define_pdn_grid -name small_macros -voltage_domains CORE -macro \
        -cells {fakeram7_64x21 fakeregfile_64x64} -halo ...
    add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
    add_pdn_connect -grid small_macros -layers {M4 M5}
    add_pdn_connect -grid small_macros -layers {M5 M6}

2. Result
=========

Placement, the tree and global routing gave figures near those of E4 and E5
(global route +5.5 ps, no overflow), and detailed routing ended with no
marker. The whole sign-off run then read as below.

==============================  ==================  ==================
Figure                          E6                  E7
==============================  ==================  ==================
IR drop, VDD                    1.34% (9.41 mV)     0.45% (3.13 mV)
Setup slack, func SS            +16.9 ps            +13.4 ps
Hold slack, SS / FF             +16.1 / +5.0 ps     +13.0 / +4.6 ps
Clock slew, worst (TT)          43.4 ps             60.1 ps
Pins over the slew limit        0                   73 at SS
Placed cells                    60,236              60,525
Verdict                         FAIL (ir, record)   FAIL (clocks, electrical, record)
==============================  ==================  ==================

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 73 pins over; worst _087957_/A1 0.3683 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 60.135 ps (at most 60), u_a_ring.g_entry[2].values[10]$_DFF_P_/CLK; 1 of 9272 pins over

The grid change cures the drop. All 73 slew misses are loads of one net,
``net5416``, a buffer of the placement stage (``BUFx10``) driving 111
loads, whose routed wire came out longer than in E5. One clock pin is
0.135 ps over the clock slew limit at TT. The flow's own extracted report
showed the same slew misses, which no stage after global routing repairs.

3. Repair on the Routed Database
================================

A scripted repair stage was tried on the routed database: extraction,
``repair_design`` with extracted parasitics (15 buffers in 13 nets), legal
placement, the wires of 213 touched nets destroyed, incremental global
routing and detailed routing. The first attempt crashed in
``dbWire_destroy`` on a new net without a wire. In the second, detailed
routing rose from 0 to 755,450 markers at 30% of its first pass, so it was
stopped. The cause was not found. The next attempt will repair slew at
global route with routed-length margins, ahead of detailed routing, and
keep the stage on the routed database for the last few nets.
