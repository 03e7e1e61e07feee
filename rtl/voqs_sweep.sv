// Memory sweep

module voqs_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active,
  output logic [6:0] address
);

  // Walk all 128 words after reset and after each start
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      active <= 1'b1;
      address <= '0;
    end else if (active) begin
      address <= address + 7'd1;
      if (address == 7'd127) begin
        active <= 1'b0;
      end
    end
  end

endmodule
