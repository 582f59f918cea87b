{
  "top": "spgemm_cluster",
  "files": [
    "build/rel12/src/rtl/spgemm_a_ring.sv",
    "build/rel12/src/rtl/spgemm_accumulate.sv",
    "build/rel12/src/rtl/spgemm_axi_regs.sv",
    "build/rel12/src/rtl/spgemm_b_buffer.sv",
    "build/rel12/src/rtl/spgemm_bf16_multiply.sv",
    "build/rel12/src/rtl/spgemm_clock_divider.sv",
    "build/rel12/src/rtl/spgemm_clock_gate.sv",
    "build/rel12/src/rtl/spgemm_collector.sv",
    "build/rel12/src/rtl/spgemm_command_queue.sv",
    "build/rel12/src/rtl/spgemm_dispatcher.sv",
    "build/rel12/src/rtl/spgemm_drain.sv",
    "build/rel12/src/rtl/spgemm_egress_fifo.sv",
    "build/rel12/src/rtl/spgemm_engine.sv",
    "build/rel12/src/rtl/spgemm_engine_ingress.sv",
    "build/rel12/src/rtl/spgemm_event_counters.sv",
    "build/rel12/src/rtl/spgemm_ext_align_add.sv",
    "build/rel12/src/rtl/spgemm_ext_normalize.sv",
    "build/rel12/src/rtl/spgemm_ext_to_fp32.sv",
    "build/rel12/src/rtl/spgemm_fp32_to_ext.sv",
    "build/rel12/src/rtl/spgemm_lane.sv",
    "build/rel12/src/rtl/spgemm_merge.sv",
    "build/rel12/src/rtl/spgemm_regfile_64x64.sv",
    "build/rel12/src/rtl/spgemm_release_fifo.sv",
    "build/rel12/src/rtl/spgemm_reset_sync.sv",
    "build/rel12/src/rtl/spgemm_row_sequencer.sv",
    "build/rel12/src/rtl/spgemm_spine.sv",
    "build/rel12/src/rtl/spgemm_sram_64x21.sv",
    "build/rel12/src/rtl/spgemm_sram_64x256.sv",
    "build/rel12/src/rtl/spgemm_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spgemm_cluster_tb",
    "files": [
      "build/rel12/src/tb/spgemm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=hypersparse",
      "+test=malformed",
      "+test=numerics",
      "+test=backpressure",
      "+test=hazard",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=7",
      "+test=reset_crossing",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spgemm/cluster.py",
  "macros": [
    "spgemm_engine",
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/spgemm_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
