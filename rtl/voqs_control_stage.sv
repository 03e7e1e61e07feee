// Control column stage

module voqs_control_stage
  import voqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_BITS-1:0] time_now,
  input  logic [3:0]           granularity,
  input  logic                 bist_req,
  input  logic                 bist_start,
  output logic                 out_rst_n,
  output logic [TIME_BITS-1:0] out_time_now,
  output logic [3:0]           out_granularity,
  output logic                 out_bist_req,
  output logic                 out_bist_start
);

  // Delay the reset with the time base and the BIST controls
  // Every signal here is one cycle later at the slices than at the top, so
  // the slices see the time base start from 0 as they leave reset.
  always_ff @(posedge clk) begin
    out_rst_n       <= rst_n;
    out_time_now    <= time_now;
    out_granularity <= granularity;
    out_bist_req    <= bist_req;
    out_bist_start  <= bist_start;
  end

endmodule
