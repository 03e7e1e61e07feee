// Slice netlist whose functional input reaches a scan input and a port
module voqs_slice (clk, scan_en, test_mode, scan_in, grant_valid, grant_ready, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input grant_valid;
  output grant_ready;
  output scan_out;

  wire enable_buffered;
  wire valid_buffered;
  wire shift_in;
  wire chain;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  BUFx2_ASAP7_75t_R valid_buffer (.A(grant_valid), .Y(valid_buffered));
  AND2x2_ASAP7_75t_R shift_gate (.A(valid_buffered), .B(scan_in), .Y(shift_in));
  BUFx2_ASAP7_75t_R ready_buffer (.A(valid_buffered), .Y(grant_ready));
  SDFHx1_ASAP7_75t_R valid_first (.CLK(clk), .D(valid_buffered), .SE(enable_buffered), .SI(shift_in), .QN(chain));
  SDFHx1_ASAP7_75t_R valid_second (.CLK(clk), .D(chain), .SE(enable_buffered), .SI(chain), .QN(scan_out));
endmodule
