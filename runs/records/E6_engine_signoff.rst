.. ============================================================================
.. E6_engine_signoff.rst : full sign-off run of the routed engine
.. ============================================================================

==============================
E6. Engine Sign-off, Full Run
==============================

The routed engine of run E5 was signed off whole (every group, both modes)
on commit 91708ee with this run's flow files and configuration. Three runs
were made. The first failed ``structure`` on the spare ``status[7:6]``
outputs and the unread ``test_mode`` input. Both are now listed under
``[[allow]]`` with their reasons. The second ran on the same layout. The
third ran on the layout with the hold swaps of run E5. The verdict of the
third is SIGNOFF FAIL, with ``ir`` and ``record`` failed and 26 checks
passed.

The main figures of the third run are given below (``report.json``). The
slack figures rest on the typical-only SRAM views and are estimates.

==============================  ==================  ==================
Figure                          Run 2               Run 3
==============================  ==================  ==================
Setup slack, func SS            +16.9 ps            +16.9 ps
Setup slack, func TT / FF       +77.0 / +109.7 ps   +76.7 / +109.7 ps
Hold slack, SS                  +16.1 ps            +16.1 ps
Hold slack, TT                  +10.3 ps            +11.3 ps
Hold slack, FF                  +0.4 ps             +5.0 ps
Setup slack, shift SS           +5,766.9 ps         +5,766.9 ps
Clock latency, skew (SS)        260.3, 67.3 ps      260.3, 67.3 ps
Port skew, clock slew           19.3 ps, 43.4 ps    19.3 ps, 43.4 ps
Power (macros, leakage)         60.7 mW (42.1, 1.2) 60.7 mW (42.1, 1.2)
IR drop, VDD                    1.34% (9.41 mV)     1.34% (9.41 mV)
Utilization                     69.7%               69.7%
Placed cells, cell area         60,236, 8,441 um2   60,236, 8,441 um2
Router markers, DRC markers     0, 0                0, 0
==============================  ==================  ==================

The checks that failed read as below.

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.3439 % (at most 0.75), 9.41 mV at u_b_masks.u_macro (3.187, 6)
            fail drop/VSS: 1.2933 % (at most 0.75), 9.05 mV at u_a_masks.u_macro (3.187, 154.56)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for spgemm_engine

The drop is at the macros, not at the cells. The worst standard cell drops
2.8 mV (0.40%). The mask SRAMs drop 9.4 and 9.1 mV and the register files
6.3 to 6.6 mV. The analysis draws each macro's current at its centre. A
mask SRAM is 5.5 um wide and its supply pins are 0.096 um M4 bars. The M5
straps cross those bars on a 5.4 um pitch, so only a strap near the
macro's west edge reaches them, and the current runs about 2.5 um of a
single bar (about 12 ohm). More M5 straps in the macro grid over the
narrow macros, at about 1.35 um, should cure it. That changes the power
grid stage and the placed database, so it was not tried here.

``record`` fails because ``runs/signoff.csv`` has no engine row. The run
was not made with ``--record``.

DRC ran on 41 of the die's 204 windows of 10 um, and 14,126 markers in 14
rules that stock blocks also break were not judged. LVS traced metal and
vias only, with the SRAMs as black boxes. The ``rtl`` proof left 11 of
29,886 compare points to 20,000 random cycles.
