.. ============================================================================
.. E8_engine_port_windows.rst : flat clock arrivals at the engine's pins
.. ============================================================================

=======================================
E8. Clock Arrivals at the Engine's Pins
=======================================

Flat timing at FF (run C5 netlists) missed hold by up to 24.1 ps on 607
paths from the cluster into the engines, while each level passed alone.
This run measured, flat, where the cluster's registers at the other end of
each engine pin are clocked against the engine's own registers, to set the
engine's minimum port delays. It changes no layout.

1. Method
=========

``flow/engine/port_windows.tcl`` reads the routed cluster of run C5 with
four copies of the engine of run E6, both netlists and both SPEF files as
sign-off wrote them, and the cluster's functional constraints as flat
timing reads them. One ``sta`` session ran for each corner.

::

    WINDOW_CORNER=FF WINDOW_ENGINE_RUN=/var/cache/spgemm/e6/signoff_engine \
    WINDOW_CLUSTER_RUN=/var/cache/spgemm/c5_signoff_cluster \
        taskset -c 4-11 sta -no_init -no_splash -threads 1 -exit flow/engine/port_windows.tcl

For each of the 540 engine pins that carry data (the clock, the test
controls and the two constant status bits left out), the script takes the
cluster registers in the pin's fan-in or fan-out and their clock arrival
midway between early and late, against the mean arrival at the engine's
flops.

2. Result
=========

The FF output reads as below.

::

    Corner Engine      Pins      Mean  In first   In last Out first  Out last
    FF     u_engine0    540     300.9     -62.6     -11.3    -144.5     -10.2
    FF     u_engine1    540     322.1     -68.4     -30.8    -165.7     -31.4
    FF     u_engine2    540     301.7     -64.2     -13.3    -145.3     -11.0
    FF     u_engine3    540     315.7     -63.0     -27.2    -159.3     -25.0
    FF     top                  247.1

The earliest launching register against each engine's mean is listed
below, in ps.

======  =========  =========  =========  =========
Corner  u_engine0  u_engine1  u_engine2  u_engine3
======  =========  =========  =========  =========
SS      -76.6      -90.7      -80.0      -80.1
TT      -66.9      -75.7      -69.3      -68.3
FF      -62.6      -68.4      -64.2      -63.0
======  =========  =========  =========  =========

The latest capturing register was 9.3 ps (TT, ``u_engine0``) or more ahead
of the engine's mean at every corner. The engine's own pin registers sat
2.4 to 9.0 ps ahead of its mean.

The engine side of the same input was read from run E6's layout at FF and
SS (``wr_data[165]``). With a minimum delay of 0 it needs 19.2 ps of hold
delay at FF, and its three hold buffers take 101.8 ps of the 210 ps at SS,
leaving 16.9 ps.

3. Decision
===========

Inputs get a minimum delay of -5 ps, the share that the engine's 16.9 ps of
SS setup can pay for at about three to one. Outputs keep 0. The cluster
must deliver every engine input no earlier than 5 ps before the engine's
mean at every corner: at least 63.4 ps (FF), 70.7 ps (TT) and 85.7 ps (SS)
from its register's clock to the engine pin on the tree of run C5, or
registers clocked that much later. The derivation is in the specification,
section 9.5.

The figures rest on the engine of run E6, whose tree is rebuilt in run E9,
and on the cluster tree of run C5, which was balanced to the E6 views. They
were not measured again on the E9 engine.
