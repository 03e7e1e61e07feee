// Configuration column stage

module voqs_config_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  in_valid,
  input  logic        in_write,
  input  logic [6:0]  in_port,
  input  logic [31:0] in_wdata,
  output logic [1:0]  out_valid,
  output logic        out_write,
  output logic [6:0]  out_port,
  output logic [31:0] out_wdata
);

  logic fields_clk;

  // Register the slices' request strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Hold the request fields on a clock gated by either strobe
  // The fields stay as loaded until the next request, as they do upstream.
  voqs_clock_gate u_gate (
    .clk       (clk),
    .enable    (!rst_n || in_valid != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_port  <= '0;
      out_wdata <= '0;
    end else if (in_valid != 2'b00) begin
      out_write <= in_write;
      out_port  <= in_port;
      out_wdata <= in_wdata;
    end
  end

endmodule
