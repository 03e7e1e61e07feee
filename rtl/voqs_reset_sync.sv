// Reset synchronizer

module voqs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // Synchronize both edges of the reset
  // The flops have no asynchronous reset, because the kit's scan flops have
  // none, so assertion also waits for two edges of clk.
  always_ff @(posedge clk) begin
    meta      <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
