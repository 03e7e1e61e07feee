// Two-flop synchronizer

module voqs_sync #(
  parameter int   WIDTH = 1,
  parameter bit   RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Sample the asynchronous input twice
  generate
    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          meta <= RESET_VALUE;
          q    <= RESET_VALUE;
        end else begin
          meta <= d;
          q    <= meta;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
      end

      // rst_n is unused without a reset
      logic unused_rst_n;
      assign unused_rst_n = rst_n;
    end
  endgenerate

endmodule
