// Register file wrapper, 128 x 64

module voqs_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        read_gate;
  logic        read_clock;
  logic        write_clock;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Select the BIST port
  assign macro_ren   = bist_en ? bist_ren   : ren;
  assign macro_raddr = bist_en ? bist_addr  : raddr;
  assign macro_wen   = bist_en ? bist_wen   : wen;
  assign macro_waddr = bist_en ? bist_addr  : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1         : wmask;
  assign read_gate   = bist_en ? bist_ren   : read_clock_enable;

  // Clock each port only in the cycles that can use it
  // The read gate may take an earlier superset of the read enable, because
  // the gate samples its enable well before the macro samples ren_in.
  voqs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_gate),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  voqs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_wen),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
