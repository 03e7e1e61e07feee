// Slice scan shift testbench

`timescale 1ns/1ps

module voqs_slice_shift_tb;

  localparam int CHAINS = 2;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  voqs_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .slice_id        (3'd0),
    .grant_valid     (4'b0),
    .grant_data      (128'b0),
    .grant_credit    (),
    .backlog_valid   (4'b0),
    .backlog_data    (128'b0),
    .backlog_credit  (),
    .deq_valid       (),
    .deq_data        (),
    .deq_credit      (2'b0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_port        (7'b0),
    .cfg_wdata       (32'b0),
    .cfg_rvalid      (),
    .cfg_rdata       (),
    .cfg_granularity (4'b0),
    .time_now        (32'b0),
    .bist_req        (1'b0),
    .bist_start      (1'b0),
    .slice_idle      (),
    .slice_ready     (),
    .bist_done       (),
    .bist_fail       (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
