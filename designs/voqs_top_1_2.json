{
  "top": "voqs_top",
  "files": [
    "build/voqs_top_1_2/src/rtl/voqs_pkg.sv",
    "build/voqs_top_1_2/src/rtl/voqs_sram_128x64.sv",
    "build/voqs_top_1_2/src/rtl/voqs_sram_64x64.sv",
    "build/voqs_top_1_2/src/rtl/voqs_clock_gate.sv",
    "build/voqs_top_1_2/src/rtl/voqs_sync.sv",
    "build/voqs_top_1_2/src/rtl/voqs_reset_sync.sv",
    "build/voqs_top_1_2/src/rtl/voqs_clock_mux.sv",
    "build/voqs_top_1_2/src/rtl/voqs_delay_chain.sv",
    "build/voqs_top_1_2/src/rtl/voqs_pipeline_fifo.sv",
    "build/voqs_top_1_2/src/rtl/voqs_ingress_fifo.sv",
    "build/voqs_top_1_2/src/rtl/voqs_lane_select.sv",
    "build/voqs_top_1_2/src/rtl/voqs_memory_bist.sv",
    "build/voqs_top_1_2/src/rtl/voqs_sweep.sv",
    "build/voqs_top_1_2/src/rtl/voqs_pipeline_arbiter.sv",
    "build/voqs_top_1_2/src/rtl/voqs_record_store.sv",
    "build/voqs_top_1_2/src/rtl/voqs_port_shaper.sv",
    "build/voqs_top_1_2/src/rtl/voqs_class_mask.sv",
    "build/voqs_top_1_2/src/rtl/voqs_command_output.sv",
    "build/voqs_top_1_2/src/rtl/voqs_rate_multiplier.sv",
    "build/voqs_top_1_2/src/rtl/voqs_slot_search.sv",
    "build/voqs_top_1_2/src/rtl/voqs_wheel.sv",
    "build/voqs_top_1_2/src/rtl/voqs_pipeline.sv",
    "build/voqs_top_1_2/src/rtl/voqs_slice.sv",
    "build/voqs_top_1_2/src/rtl/voqs_grant_ingress.sv",
    "build/voqs_top_1_2/src/rtl/voqs_spine_stage.sv",
    "build/voqs_top_1_2/src/rtl/voqs_config_stage.sv",
    "build/voqs_top_1_2/src/rtl/voqs_control_stage.sv",
    "build/voqs_top_1_2/src/rtl/voqs_dequeue_merge.sv",
    "build/voqs_top_1_2/src/rtl/voqs_time_base.sv",
    "build/voqs_top_1_2/src/rtl/voqs_ahb_slave.sv",
    "build/voqs_top_1_2/src/rtl/voqs_register_crossing.sv",
    "build/voqs_top_1_2/src/rtl/voqs_tie.sv",
    "build/voqs_top_1_2/src/rtl/voqs_revision.sv",
    "build/voqs_top_1_2/src/rtl/voqs_register_block.sv",
    "build/voqs_top_1_2/src/rtl/voqs_test_controller.sv",
    "build/voqs_top_1_2/src/rtl/voqs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voqs_top_tb",
    "files": [
      "build/voqs_top_1_2/src/tb/voqs_model_pkg.sv",
      "build/voqs_top_1_2/src/tb/voqs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=resets",
      "+test=bist",
      "+test=shift",
      "+test=classes",
      "+test=hazards",
      "+test=merge",
      "+test=horizon",
      "+test=wheel",
      "+test=shaper"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/voqs_top_1_2/src/tb/voqs_model_pkg.sv",
  "macros": [
    "voqs_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voqs_top/config.mk",
    "sdc": [
      "build/voqs_top_1_2/src/constraints/voqs_top_func.sdc"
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
