{
  "top": "ure_top",
  "files": [
    "build/eco_slice_credits/src/rtl/ure_sram_256x128.sv",
    "build/eco_slice_credits/src/rtl/ure_clock_gate.sv",
    "build/eco_slice_credits/src/rtl/ure_sync.sv",
    "build/eco_slice_credits/src/rtl/ure_clock_mux.sv",
    "build/eco_slice_credits/src/rtl/ure_part_commit.sv",
    "build/eco_slice_credits/src/rtl/ure_part_counter.sv",
    "build/eco_slice_credits/src/rtl/ure_part_filter.sv",
    "build/eco_slice_credits/src/rtl/ure_part_fold_adder.sv",
    "build/eco_slice_credits/src/rtl/ure_part_gate.sv",
    "build/eco_slice_credits/src/rtl/ure_part_intake.sv",
    "build/eco_slice_credits/src/rtl/ure_part_maintenance.sv",
    "build/eco_slice_credits/src/rtl/ure_part_memory.sv",
    "build/eco_slice_credits/src/rtl/ure_part_prefix_adder.sv",
    "build/eco_slice_credits/src/rtl/ure_part_slice_link.sv",
    "build/eco_slice_credits/src/rtl/ure_part_window.sv",
    "build/eco_slice_credits/src/rtl/ure_partition.sv",
    "build/eco_slice_credits/src/rtl/ure_top_ahb_slave.sv",
    "build/eco_slice_credits/src/rtl/ure_top_crossbar.sv",
    "build/eco_slice_credits/src/rtl/ure_top_descriptor_link.sv",
    "build/eco_slice_credits/src/rtl/ure_top_maintenance.sv",
    "build/eco_slice_credits/src/rtl/ure_top_request_queue.sv",
    "build/eco_slice_credits/src/rtl/ure_top_slice_bank.sv",
    "build/eco_slice_credits/src/rtl/ure_top_test_clocks.sv",
    "build/eco_slice_credits/src/rtl/ure_top_verdict_link.sv",
    "build/eco_slice_credits/src/rtl/ure_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ure_tb",
    "files": [
      "build/eco_slice_credits/src/tests/ure_ref_model.sv",
      "build/eco_slice_credits/src/tests/ure_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_index",
      "+test=threshold",
      "+test=contention",
      "+test=ahb",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_slice_credits/src/tests/ure_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "ure_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ure_top/config.mk",
    "sdc": [
      "constraints/ure_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
