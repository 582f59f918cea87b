.. ============================================================================
.. E5_engine_route.rst : engine global and detailed route at 1.25 ns
.. ============================================================================

==============================
E5. Engine Route at 1.25 ns
==============================

The database of run E4 (run 3) was routed globally on M2 to M6 (clocks on
M4 to M6) with the platform's layer adjustment of 0.25, timed with
global-route parasitics at SS and FF, repaired, and routed in detail on 8
threads. Fill, the supply connections, the final database, the DEF and the
GDS followed, and the extracted layout was timed at both corners with the
platform's extraction rules. Every figure is from the stage logs and
reports under ``build/engine`` of that run, on commit 91708ee.

The global route ended with no overflow. Its congestion report reads as
below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              334270        162617           48.65%             0 /  0 /  0
    M3              490726        256865           52.34%             0 /  0 /  0
    M4              375628         90326           24.05%             0 /  0 /  0
    M5              406332         75531           18.59%             0 /  0 /  0
    M6              298600         22366            7.49%             0 /  0 /  0

Timing at each step is given below. Setup is at SS, with 40 ps of
uncertainty and ``scan_en`` left free as in the flow.

==============================  ==========  ==========  ==========
Step                            Setup WNS   Hold SS     Hold FF
==============================  ==========  ==========  ==========
Tree built, repaired (E4)       +10.4       +9.7        +2.0
Global route, before repair     -33.0       -26.0       -30.4
Global route, after repair      +4.4        +12.3       +2.5
Routed and extracted            +15.2       +16.1       -1.1
After the hold swaps            +15.2       +16.1       +1.7
==============================  ==========  ==========  ==========

At the global route the worst setup paths ran through lane 0's merge
normalizer (``add_previous`` to ``normalize_raw``, -33.0 ps), which repair
took back by resizing 34 cells and adding 3 buffers. The hold misses were
on scan chain paths whose wires had grown, and took 559 hold buffers. The
detailed route took 37 minutes, with 17,426 markers after the first pass,
2,056 after the second and none after the seventh. It left 353,754 um of
wire (M3 152,580 um) and 635,478 vias.

After extraction the only hold miss in the flow's own timing was
``scan_in[3]`` to the scan input of ``u_drain.res_data[56]`` at FF
(-1.1 ps), a port path repaired to the budget with no margin. Sign-off on
that layout passed slack with +0.4 ps of hold at FF, on a path from an
ungated to a gated register, which leaves none of the margin that flat
timing at the top needs. The final stage therefore swaps, on each path
under 5 ps of hold, the first LVT or SLVT cell behind the endpoint for its
RVT twin, which needs no new wire, and keeps a swap only if setup still
meets and the worst hold gets no worse. It kept 56 swaps (55 scan flops
and one buffer, ``reports/hold_swaps.txt``). Paths whose swap would have
made setup or the worst hold worse, and paths with no LVT or SLVT cell on
the walk back from the endpoint, were left as they are. How many paths
remain under 5 ps was not counted.

The gated branches arrive later than the ungated ones once the wires are
real. The extracted arrivals at SS are below (``reports/final_clock.rpt``).

::

    Corner Sinks       Count      Min     Mean      Max   Spread  Off mean
    ss     ungated      6024    239.7    251.9    274.7     35.1      20.6
    ss     gated        3248    252.3    275.8    307.0     54.6      46.7
    ss     port          532    251.3    259.4    279.5     28.2      19.3
    ss     macro           8    235.1    243.3    246.6     11.5      25.2

The gated mean is 24 ps after the ungated one, against 3 ps with the
tree's M5 estimate. The next tree should be balanced on global-route
parasitics, or with the gates free to be resized. The routed picture is
``images/engine_routed.png``.
