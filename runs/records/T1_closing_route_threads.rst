.. ============================================================================
.. T1_closing_route_threads.rst : the closing route on eight threads
.. ============================================================================

=================================================
T1. Closing Route of the Cluster on Eight Threads
=================================================

The closing stage of the cluster routes every signal net again (run C9),
which took 61 minutes on four threads in run C9 and most of the cluster
flow's time in run S2, while the machine's other cores stood idle. This
run asked whether the router gives the same layout on more threads, so
that the step can take them without moving release 1.0.

1. Runs
=======

The cluster flow of release 1.0 was rebuilt from a clean build folder on
the engine of run S2's figures. Its closing route (``CLOSING_STEP=route``
from ``closing_shift_ss.odb``) ran as the make rule gives it, on four
threads and cores 8-11. A copy of the same input was routed at the same
time in a scratch folder on eight threads and cores 0-7, with only the
thread count changed.

The four-thread route was ended in its seventh pass, when the kernel
stopped it for want of memory: the two routes, the flush flag's engine
route and a sign-off run together asked for more than the machine's
48 GB. The eight-thread route peaked at 21.4 GB in its last passes.

2. Result
=========

Both routes met the same number of markers at the end of every pass that
both reached, and the same counts part way through each pass.

=====  ==================  ==================  ==================
Pass   Markers, 4 threads  Markers, 8 threads  Minutes, 4 / 8
=====  ==================  ==================  ==================
0      5,597               5,597               10.0 / 12.1
1      1,040               1,040               14.7 / 16.9
2      923                 923                 7.8 / 6.4
3      72                  72                  4.8 / 3.0
4      36                  36                  1.8 / 1.4
5      27                  27                  0.6 / 0.4
6      stopped             27                  n/a / 0.3
7      n/a                 4                   n/a / 8.3
=====  ==================  ==================  ==================

The eight-thread route ended with no marker after 52 minutes, and the
stage went on from its database (threshold swaps, judge, finish). The swap
step gave 94 swaps and FF hold of +5.8 ps, as in run C9, and the picture
of the final database came out byte-identical to the committed picture of
release 1.0. The build folder of run S2 was still on this machine, and the
closed cluster's ``final.odb`` and ``final.def`` of this build are
byte-identical to run S2's, as are the DEFs of the engine, the engine with
the late change and the cluster with the late change, which was made on
this build and added the same two buffers as run X6.

The speed-up was small because the machine was loaded: in the first two
passes the eight threads took longer than the four, while the engine's
flag route and a sign-off run shared the cores, and the later passes took
about 60% of the time.

3. Change
=========

The closing route takes its cores and thread count from
``CLOSING_ROUTE_CORES`` and ``CLOSING_ROUTE_THREADS`` (by default the
cluster flow's cores 8-11 and four threads), and both ``make signoff``
scripts give it cores 8-14 and seven threads, since the RTL checks on
cores 12-14 are done by then.

4. Not Checked
==============

The four-thread route of this build did not end, so the comparison is
with run S2's route, made from the same input on four threads. The closed
cluster's sign-off run was not made again on this build. The time of the
step on seven threads on an unloaded machine was not measured.
