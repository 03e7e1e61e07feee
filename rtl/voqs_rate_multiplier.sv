// Transmit cost multiplier

module voqs_rate_multiplier (
  input  logic        clk,
  input  logic [18:0] budget,
  input  logic [23:0] rate,
  output logic [29:0] cost
);

  logic [2:0][26:0] partial_product;
  logic [42:0]      rounded_product;
  logic [34:0]      quotient;

  // Form three 19 x 8 partial products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      partial_product[i] <= 27'(budget) * 27'(rate[8 * i +: 8]);
    end
  end

  // Add them and round up to whole cycles
  assign rounded_product = {16'd0, partial_product[0]} + {8'd0, partial_product[1], 8'd0}
                           + {partial_product[2], 16'd0} + 43'd255;
  assign quotient = 35'(rounded_product >> 8);

  // Clamp to 2^30 - 1
  always_ff @(posedge clk) begin
    cost <= (|quotient[34:30]) ? '1 : quotient[29:0];
  end

endmodule
