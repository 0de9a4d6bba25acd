{
  "top": "ure_partition",
  "files": [
    "build/eco_slice_credits/src/rtl/ure_sram_256x128.sv",
    "build/eco_slice_credits/src/rtl/ure_clock_gate.sv",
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
    "build/eco_slice_credits/src/rtl/ure_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ure_tb",
    "files": [
      "build/eco_slice_credits/src/rtl/ure_sync.sv",
      "build/eco_slice_credits/src/rtl/ure_clock_mux.sv",
      "build/eco_slice_credits/src/rtl/ure_top_ahb_slave.sv",
      "build/eco_slice_credits/src/rtl/ure_top_crossbar.sv",
      "build/eco_slice_credits/src/rtl/ure_top_descriptor_link.sv",
      "build/eco_slice_credits/src/rtl/ure_top_maintenance.sv",
      "build/eco_slice_credits/src/rtl/ure_top_request_queue.sv",
      "build/eco_slice_credits/src/rtl/ure_top_slice_bank.sv",
      "build/eco_slice_credits/src/rtl/ure_top_test_clocks.sv",
      "build/eco_slice_credits/src/rtl/ure_top_verdict_link.sv",
      "build/eco_slice_credits/src/rtl/ure_top.sv",
      "build/eco_slice_credits/src/tests/ure_ref_model.sv",
      "build/eco_slice_credits/src/tests/ure_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ure_partition/config.mk",
    "sdc": [
      "constraints/ure_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}