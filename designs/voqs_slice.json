{
  "top": "voqs_slice",
  "files": [
    "rtl/voqs_pkg.sv",
    "rtl/voqs_clock_gate.sv",
    "rtl/voqs_sram_128x64.sv",
    "rtl/voqs_sram_64x64.sv",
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
    "rtl/voqs_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "voqs_slice_tb",
    "files": ["tb/voqs_model_pkg.sv", "tb/voqs_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=burst", "+test=hazards", "+test=classes", "+test=horizon", "+test=bist", "+test=workload", "+test=shift", "+test=wheel", "+test=shaper", "+test=tracking", "+test=stall"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/voqs_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/voqs_slice/config.mk", "sdc": ["constraints/voqs_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
