{
  "top": "spgemm_cluster",
  "files": [
    "rtl/spgemm_a_ring.sv",
    "rtl/spgemm_accumulate.sv",
    "rtl/spgemm_axi_regs.sv",
    "rtl/spgemm_b_buffer.sv",
    "rtl/spgemm_bf16_multiply.sv",
    "rtl/spgemm_clock_divider.sv",
    "rtl/spgemm_clock_gate.sv",
    "rtl/spgemm_collector.sv",
    "rtl/spgemm_command_queue.sv",
    "rtl/spgemm_dispatcher.sv",
    "rtl/spgemm_drain.sv",
    "rtl/spgemm_egress_fifo.sv",
    "rtl/spgemm_engine.sv",
    "rtl/spgemm_engine_ingress.sv",
    "rtl/spgemm_event_counters.sv",
    "rtl/spgemm_ext_align_add.sv",
    "rtl/spgemm_ext_normalize.sv",
    "rtl/spgemm_ext_to_fp32.sv",
    "rtl/spgemm_fp32_to_ext.sv",
    "rtl/spgemm_lane.sv",
    "rtl/spgemm_merge.sv",
    "rtl/spgemm_regfile_64x64.sv",
    "rtl/spgemm_release_fifo.sv",
    "rtl/spgemm_reset_sync.sv",
    "rtl/spgemm_row_sequencer.sv",
    "rtl/spgemm_spine.sv",
    "rtl/spgemm_sram_64x21.sv",
    "rtl/spgemm_sram_64x256.sv",
    "rtl/spgemm_cluster.sv"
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
      "tb/spgemm_cluster_tb.sv"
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
