rtl/voqs_pkg.sv
rtl/voqs_ahb_slave.sv
rtl/voqs_class_mask.sv
rtl/voqs_clock_gate.sv
rtl/voqs_clock_mux.sv
rtl/voqs_command_output.sv
rtl/voqs_config_stage.sv
rtl/voqs_control_stage.sv
rtl/voqs_delay_chain.sv
rtl/voqs_dequeue_merge.sv
rtl/voqs_grant_ingress.sv
rtl/voqs_ingress_fifo.sv
rtl/voqs_lane_select.sv
rtl/voqs_memory_bist.sv
rtl/voqs_pipeline.sv
rtl/voqs_pipeline_arbiter.sv
rtl/voqs_pipeline_fifo.sv
rtl/voqs_port_shaper.sv
rtl/voqs_rate_multiplier.sv
rtl/voqs_record_store.sv
rtl/voqs_register_block.sv
rtl/voqs_register_crossing.sv
rtl/voqs_reset_sync.sv
rtl/voqs_revision.sv
rtl/voqs_slice.sv
rtl/voqs_slot_search.sv
rtl/voqs_spine_stage.sv
rtl/voqs_sram_128x64.sv
rtl/voqs_sram_64x64.sv
rtl/voqs_sweep.sv
rtl/voqs_sync.sv
rtl/voqs_test_controller.sv
rtl/voqs_tie.sv
rtl/voqs_time_base.sv
rtl/voqs_top.sv
rtl/voqs_wheel.sv
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/voqs_model_pkg.sv
tb/voqs_slice_rules.sv
tb/voqs_slice_clock_check.sv
tb/voqs_top_tb.sv
