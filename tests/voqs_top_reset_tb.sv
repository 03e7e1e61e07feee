// Top outputs after reset testbench

`timescale 1ns/1ps

module voqs_top_reset_tb;

  localparam real CORE_PERIOD_NS = 0.851;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RESET_NS = 10.0;
  localparam int  IDLE_CYCLES = 300;

  logic         clk = 0;
  logic         fab_clk = 0;
  logic         rst_n = 0;
  logic         fab_rst_n = 0;
  logic [3:0]   grant_ready;
  logic [3:0]   backlog_ready;
  logic [3:0]   deq_valid;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [15:0]  scan_out;

  voqs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .grant_valid   (4'b0),
    .grant_data    (128'b0),
    .grant_ready   (grant_ready),
    .backlog_valid (4'b0),
    .backlog_data  (128'b0),
    .backlog_ready (backlog_ready),
    .deq_valid     (deq_valid),
    .deq_data      (),
    .deq_ready     (4'hf),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_sel       (1'b0),
    .ahb_addr      (16'b0),
    .ahb_write     (1'b0),
    .ahb_trans     (2'b0),
    .ahb_size      (3'b010),
    .ahb_wdata     (32'b0),
    .ahb_ready     (1'b1),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk = !clk;
  always #(FABRIC_PERIOD_NS / 2.0) fab_clk = !fab_clk;

  int unknown_cycles;

  initial begin
    // Hold both resets together for their minimum length
    // Release them just after 10 ns, which is a fab_clk edge.
    #(RESET_NS + 0.1);
    rst_n = 1;
    fab_rst_n = 1;
    $display("reset: released at %0.1f ns", $realtime);

    // Sample every control output between the core clock edges
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({grant_ready, backlog_ready, deq_valid, ahb_readyout, ahb_resp})) begin
        unknown_cycles++;
        if (unknown_cycles <= 3)
          $display("reset: cycle %0d: grant_ready %b backlog_ready %b deq_valid %b ahb_readyout %b ahb_resp %b",
                   cycle, grant_ready, backlog_ready, deq_valid, ahb_readyout, ahb_resp);
      end
    end

    $display("reset: %0d idle cycles, %0d with an unknown control output", IDLE_CYCLES, unknown_cycles);
    if (unknown_cycles == 0)
      $display("RESET PASS");
    else begin
      $display("RESET FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
