// Slice outputs after reset testbench

`timescale 1ns/1ps

module voqs_slice_reset_tb;

  localparam real PERIOD_NS = 0.851;
  localparam real RESET_NS = 10.0;
  localparam int  IDLE_CYCLES = 300;

  logic         clk = 0;
  logic         rst_n = 0;
  logic [3:0]   grant_credit;
  logic [3:0]   backlog_credit;
  logic [1:0]   deq_valid;
  logic         cfg_rvalid;
  logic         slice_idle;
  logic         slice_ready;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [1:0]   scan_out;

  voqs_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd0),
    .grant_valid     (4'b0),
    .grant_data      (128'b0),
    .grant_credit    (grant_credit),
    .backlog_valid   (4'b0),
    .backlog_data    (128'b0),
    .backlog_credit  (backlog_credit),
    .deq_valid       (deq_valid),
    .deq_data        (),
    .deq_credit      (2'b0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_port        (7'b0),
    .cfg_wdata       (32'b0),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (),
    .cfg_granularity (4'b0),
    .time_now        (32'b0),
    .bist_req        (1'b0),
    .bist_start      (1'b0),
    .slice_idle      (slice_idle),
    .slice_ready     (slice_ready),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b0),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  int unknown_cycles;

  initial begin
    // Hold reset for its minimum length, released away from the clock edge
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1;
    $display("reset: released at %0.1f ns", $realtime);

    // Sample every control output between the edges
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({grant_credit, backlog_credit, deq_valid, cfg_rvalid, slice_idle, slice_ready,
                      bist_done, bist_fail})) begin
        unknown_cycles++;
        if (unknown_cycles <= 3)
          $display("reset: cycle %0d: grant_credit %b backlog_credit %b deq_valid %b cfg_rvalid %b slice_idle %b slice_ready %b bist_done %b bist_fail %b",
                   cycle, grant_credit, backlog_credit, deq_valid, cfg_rvalid, slice_idle, slice_ready,
                   bist_done, bist_fail);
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
