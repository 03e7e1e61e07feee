// Spine column stage

module voqs_spine_stage
  import voqs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [LANES-1:0]           in_valid,
  input  logic [LANES*ITEM_BITS-1:0] in_data,
  output logic [LANES-1:0]           out_valid,
  output logic [LANES*ITEM_BITS-1:0] out_data
);

  // Register the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Hold each lane's item on a clock gated by its valid
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                 item_clk;
    logic [ITEM_BITS-1:0] item;

    voqs_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (item_clk)
    );

    always_ff @(posedge item_clk) begin
      if (in_valid[k]) begin
        item <= in_data[k*ITEM_BITS +: ITEM_BITS];
      end
    end

    assign out_data[k*ITEM_BITS +: ITEM_BITS] = item;
  end

endmodule
