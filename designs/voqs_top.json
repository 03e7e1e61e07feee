{
  "top": "voqs_top",
  "files": [
    "rtl/voqs_pkg.sv",
    "rtl/voqs_sram_128x64.sv",
    "rtl/voqs_sram_64x64.sv",
    "rtl/voqs_clock_gate.sv",
    "rtl/voqs_sync.sv",
    "rtl/voqs_reset_sync.sv",
    "rtl/voqs_clock_mux.sv",
    "rtl/voqs_delay_chain.sv",
    "rtl/voqs_pipeline_fifo.sv",
    "rtl/voqs_ingress_fifo.sv",
    "rtl/voqs_lane_select.sv",
    "rtl/voqs_memory_bist.sv",
    "rtl/voqs_sweep.sv",
    "rtl/voqs_pipeline_arbiter.sv",
    "rtl/voqs_record_store.sv",
    "rtl/voqs_port_shaper.sv",
    "rtl/voqs_class_mask.sv",
    "rtl/voqs_command_output.sv",
    "rtl/voqs_rate_multiplier.sv",
    "rtl/voqs_slot_search.sv",
    "rtl/voqs_wheel.sv",
    "rtl/voqs_pipeline.sv",
    "rtl/voqs_slice.sv",
    "rtl/voqs_grant_ingress.sv",
    "rtl/voqs_spine_stage.sv",
    "rtl/voqs_config_stage.sv",
    "rtl/voqs_control_stage.sv",
    "rtl/voqs_dequeue_merge.sv",
    "rtl/voqs_time_base.sv",
    "rtl/voqs_ahb_slave.sv",
    "rtl/voqs_register_crossing.sv",
    "rtl/voqs_tie.sv",
    "rtl/voqs_revision.sv",
    "rtl/voqs_register_block.sv",
    "rtl/voqs_test_controller.sv",
    "rtl/voqs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "voqs_top_tb",
    "files": ["tb/voqs_model_pkg.sv", "tb/voqs_top_tb.sv"],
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
      "+test=horizon", "+test=wheel", "+test=shaper"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/voqs_model_pkg.sv",
  "macros": ["voqs_slice", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/voqs_top/config.mk", "sdc": ["constraints/voqs_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
