// Slice netlist with a clock gate whose test enable is test_mode
module voqs_slice (clk, scan_en, test_mode, scan_in, grant_valid, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input grant_valid;
  output scan_out;

  wire gated_clk;
  wire chain;

  ICGx1_ASAP7_75t_R valid_gate (.CLK(clk), .ENA(grant_valid), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R valid_first (.CLK(clk), .D(grant_valid), .SE(scan_en), .SI(scan_in), .QN(chain));
  SDFHx1_ASAP7_75t_R valid_second (.CLK(gated_clk), .D(chain), .SE(scan_en), .SI(chain), .QN(scan_out));
endmodule
