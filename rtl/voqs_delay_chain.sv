// Clock delay chain

module voqs_delay_chain #(
  parameter int STAGES = 19
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] tap;

  // Check the length
  generate
    if (STAGES < 1) begin : g_bad_stages
      $error("voqs_delay_chain needs at least one stage");
    end
  endgenerate

  assign tap[0]  = clk_in;
  assign clk_out = tap[STAGES];

  // Chain the kit's hold buffers
  generate
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
      HB4xp67_ASAP7_75t_R u_buffer (
        .A (tap[i]),
        .Y (tap[i+1])
      );
    end
  endgenerate

endmodule
