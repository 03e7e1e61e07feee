// Slice netlist with an inverter in the scan enable tree
module voqs_slice (clk, scan_en, test_mode, scan_in, grant_valid, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input grant_valid;
  output scan_out;

  wire enable_buffered;
  wire enable_inverted;
  wire chain;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable_buffered), .Y(enable_inverted));
  SDFHx1_ASAP7_75t_R valid_first (.CLK(clk), .D(grant_valid), .SE(enable_buffered), .SI(scan_in), .QN(chain));
  SDFHx1_ASAP7_75t_R valid_second (.CLK(clk), .D(chain), .SE(enable_inverted), .SI(chain), .QN(scan_out));
endmodule
