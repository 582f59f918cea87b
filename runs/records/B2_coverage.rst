.. ============================================================================
.. B2_coverage.rst : line and branch coverage of the RTL
.. ============================================================================

===============================
B2. Line and Branch Coverage
===============================

``signoff run --only lock,design,bench,coverage`` was run on both levels with
the twelve runs of the testbench. Both levels were above the bars of 90 % of
lines and of branches before any change. The report listed four points that
no run reached.

::

    rtl/spgemm_merge.sv:321      spgemm_merge       if         if (stage_valid[s] && merge_read && stage_element[s] == head_element)
    rtl/spgemm_merge.sv:323      spgemm_merge       if         if (stage_valid[s] && drain_read && stage_element[s][6:1] == drain_address)
    rtl/spgemm_merge.sv:330      spgemm_merge       if         if (offset < int'(occupancy) && drain_read && queue_element[i][6:1] == drain_address)
    rtl/spgemm_reset_sync.sv:35  spgemm_reset_sync  cond_then  assign reset_n_out = test_mode ? reset_n_in : second_qn;

The arm of ``spgemm_reset_sync`` is the test-mode bypass of the reset
synchronizers, which a legal stimulus reaches. The ``reset_core`` run now
ends with a core reset of minimum length in functional mode and another with
``test_mode`` high and ``scan_en`` low, and it requires ``in_ready`` to
return exactly two cycles sooner in the second, the two synchronizer stages
being bypassed. It then leaves test mode through a functional reset and
checks one tile and the registers. The run prints the two delays.

::

    in_ready 4 cycles after the release of rst_n, 2 with test_mode high

The check was seen to fail once, on a copy of the RTL outside the repository
in which the bypass was removed.

::

    ERROR cycle 1893: in_ready 4 cycles after the release of rst_n in test mode, expected 2
    BENCH FAIL

The three arms in ``spgemm_merge`` set the detectors of the
``read_after_write`` assertion, and no legal input reaches them. A merge that
reads issues only when no stage holds its element, so the first condition
cannot hold with ``merge_read`` high. The drain reads only a tile whose
merges have all been written, and its address holds the tile bit, so no
stage or queue entry holds a merge of the address it reads. The assertion
holds in every run. Both levels stand above the bars with these arms
uncovered, so the sign-off configurations carry no exclusion. An exclusion
was tried in a trial configuration that includes each level's own, and it
gives 100 % of lines and of branches at both levels, each of its texts
matching two points.

::

    [[coverage.exclude]]
    module = "spgemm_merge"
    text   = ["stage_valid[s] && merge_read && stage_element[s] == head_element",
              "stage_valid[s] && drain_read && stage_element[s][6:1] == drain_address",
              "offset < int'(occupancy) && drain_read && queue_element[i][6:1] == drain_address"]
    reason = "detectors of the read_after_write assertion, unreachable ..."

The figures before and after the change are given below. Before is the
testbench of commit 91708ee, and the column with the exclusion comes from the
trial configuration. The reports are in ``build/signoff/`` under
``cov_cluster`` and ``cov_engine``, with the mutants in the folders ending in
``_mut0`` (before) and ``_mut1`` (after) and the trial in those ending in
``_trial``.

============================  =================  =================  =================
Item                          Before             After              With exclusion
============================  =================  =================  =================
Cluster lines                 833 of 839,        833 of 839,        833 of 833,
                              99.29 %            99.29 %            100 %
Cluster branches              402 of 406,        403 of 406,        400 of 400,
                              99.01 %            99.26 %            100 %
Engine lines                  552 of 558,        552 of 558,        552 of 552,
                              98.92 %            98.92 %            100 %
Engine branches               261 of 264,        261 of 264,        258 of 258,
                              98.86 %            98.86 %            100 %
Bench, cluster                12 runs pass       12 runs pass
Bench, engine                 12 runs pass       12 runs pass
Cluster simulation, all runs  3.0 s              3.4 s
Mutants, cluster              28 of 30,          28 of 30,
                              20 of 20           20 of 20
Mutants, engine               30 of 30,          30 of 30,
                              20 of 20           20 of 20
============================  =================  =================  =================

The mutants were drawn with the default seed, and both runs drew the same
mutants. The cluster's two survivors are unchanged. One inverts a bit of the
5-bit nonzero count beside each row mask, which nothing reads. The other
holds ``zero_x`` of an accumulator's adder at 0. It changes only the sum of
two zeros of the same sign, whose window is then zero, and the normalizer
returns +0 for a zero window in both cases. By this reading of the RTL, which no proof backs, no
test can catch it, and the term ``zero_x && zero_y`` in ``cancelled`` is
redundant.

Not run: gate-level simulation, so the test-mode part of ``reset_core`` has
run on the RTL only. The bypass of the AXI synchronizer is not tested, since
``axi_clk`` follows ``clk`` in test mode and the AXI master of the testbench
runs on the fabric clock. The coverage counts the two instances of the
synchronizer as one.
