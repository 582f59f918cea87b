.. ============================================================================
.. E4_engine_clock_tree.rst : engine clock tree and timing repair
.. ============================================================================

=================================
E4. Engine Clock Tree at 1.25 ns
=================================

The clock tree was built on the placed database of run E3 (rerun on commit
91708ee), with both corners loaded (SS for setup and hold, FF for hold) and
clock wires estimated on M5. The eight macros were taken off the clock net
before the tree was built and hung on the register tree afterwards, each
beside the ungated leaf whose nearest register is closest to its clock pin.
The constraints were then read again, so that the port delays count from
the register nearest the mean arrival, and setup and hold were repaired.
Three runs were made. The figures below are from ``reports/cts_clock.rpt``
and the stage log of each run, with placement parasitics.

======================================  ============  ============  ============
Item                                    Run 1         Run 2         Run 3
======================================  ============  ============  ============
Clock buffers                           BUFx12 LVT    BUFx12 SLVT   BUFx12 SLVT
Macro clock pins on                     leaf net      own buffer,   own buffer,
                                                      leaf's input  one level up
Hold margin, registers and ports (ps)   12 and 12     6 and 6       6 and 0
Mean register arrival, SS (ps)          311.4         271.4         271.7
Register spread, SS (ps)                58.8          39.1          44.1
Mean macro arrival, SS (ps)             339.9         294.0         266.6
Gated less ungated mean, SS (ps)        -6.0          -2.4          -3.0
Port registers off the mean, SS (ps)    11.8          7.6           7.3
Setup WNS after repair, SS (ps)         -14.6         -7.0          +10.4
Hold WNS after repair, SS and FF (ps)   -36.9, -24.4  +9.7, +5.6    +9.7, +2.0
Hold buffers                            area +3.7%    3,769         3,231
======================================  ============  ============  ============

In run 1 the worst hold misses were on the scan enable pins, which no
sign-off mode times (both hold ``scan_en`` constant), and repair stopped on
them. The flow now removes the paths from ``scan_en`` and ``test_mode``
after reading the constraints. A macro clock pin loads as much as fifty
flop clock pins, so a macro on a leaf net made that leaf about 30 ps late.
Each macro now has its own BUFx12 next to the leaf buffer. Driven from the
leaf buffer's input net (run 2), the macros were still 23 ps after the mean
register arrival, and they are now driven one level further up (run 3).

The port paths set the hold margin. Every input needs hold buffers against
the 5% derates on a tree of about 270 ps, and the fast corner binds. A
buffer that adds 12 ps there adds about 33 ps at SS, so each picosecond of
margin costs about three of the engine's 250 ps at SS. In run 2 the worst
input path carried five buffers and missed setup by 7 ps. Run 3 repairs
paths between registers with 6 ps of margin and port paths to the budget
alone. SLVT clock buffers took 40 ps off the insertion delay and about
4 ps off the derate on every port path.

Run 3 reads as below (``reports/cts_clock.rpt``, arrivals in ps, midway
between early and late).

::

    Corner Sinks       Count      Min     Mean      Max   Spread  Off mean
    ss     registers    9272    253.1    271.7    297.2     44.1      25.4
    ss     gated        3248    253.1    269.8    289.0     36.0      18.7
    ss     port          532    264.4    270.4    279.0     14.5       7.3
    ss     macro           8    256.3    266.6    283.0     26.7      15.5
    ff     registers    9272    153.4    168.2    188.5     35.1      20.3
    ff     port          532    162.7    167.5    174.6     11.9       6.5

With global-route parasitics (run E5) the gated branches read 22 ps later
than the ungated ones at SS (306.3 against 284.0 ps), and the register
spread grew to 63.6 ps. The gated subtrees hang on ICGx1 cells, which the
flow may not resize, and their wires are longer than the M5 estimate
assumed. Timing was met there all the same.

The tree builder's dummy loads could not be used. With both corners loaded
it found no master for its dummy cell (CTS-0118), and the tree was built
with ``-dont_use_dummy_load``.
