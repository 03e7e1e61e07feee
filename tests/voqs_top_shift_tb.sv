// Top scan shift testbench

`timescale 1ns/1ps

module voqs_top_shift_tb;

  localparam int CHAINS = 16;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .shift_clk (scan_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Hold the core and fabric clocks low, so that every group mux passes
  // the shift clock
  voqs_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .grant_valid   (4'b0),
    .grant_data    (128'b0),
    .grant_ready   (),
    .backlog_valid (4'b0),
    .backlog_data  (128'b0),
    .backlog_ready (),
    .deq_valid     (),
    .deq_data      (),
    .deq_ready     (4'b0),
    .fab_clk       (1'b0),
    .fab_rst_n     (1'b1),
    .ahb_sel       (1'b0),
    .ahb_addr      (16'b0),
    .ahb_write     (1'b0),
    .ahb_trans     (2'b0),
    .ahb_size      (3'b0),
    .ahb_wdata     (32'b0),
    .ahb_ready     (1'b1),
    .ahb_readyout  (),
    .ahb_resp      (),
    .ahb_rdata     (),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
