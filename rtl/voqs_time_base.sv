// Core time base

module voqs_time_base
  import voqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [TIME_BITS-1:0] time_now
);

  // Count core cycles from reset
  // This one register feeds every column's stage, so all slices see the same time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + TIME_BITS'(1);
    end
  end

endmodule
