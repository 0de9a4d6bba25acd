{
  "top": "ure_top",
  "files": [
    "rtl/ure_sram_256x128.sv",
    "rtl/ure_clock_gate.sv",
    "rtl/ure_sync.sv",
    "rtl/ure_clock_mux.sv",
    "rtl/ure_part_commit.sv",
    "rtl/ure_part_counter.sv",
    "rtl/ure_part_filter.sv",
    "rtl/ure_part_fold_adder.sv",
    "rtl/ure_part_gate.sv",
    "rtl/ure_part_intake.sv",
    "rtl/ure_part_maintenance.sv",
    "rtl/ure_part_memory.sv",
    "rtl/ure_part_prefix_adder.sv",
    "rtl/ure_part_slice_link.sv",
    "rtl/ure_part_window.sv",
    "rtl/ure_partition.sv",
    "rtl/ure_top_ahb_slave.sv",
    "rtl/ure_top_crossbar.sv",
    "rtl/ure_top_descriptor_link.sv",
    "rtl/ure_top_maintenance.sv",
    "rtl/ure_top_request_queue.sv",
    "rtl/ure_top_slice_bank.sv",
    "rtl/ure_top_test_clocks.sv",
    "rtl/ure_top_verdict_link.sv",
    "rtl/ure_top.sv"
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
      "tests/ure_ref_model.sv",
      "tests/ure_tb.sv"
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
  "model": "tests/ure_ref_model.sv",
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