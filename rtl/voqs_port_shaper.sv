// Port shaper store

module voqs_port_shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Clear every word and every rate-valid flop
  input  logic        sweep,
  input  logic [5:0]  sweep_address,
  input  logic [31:0] sweep_time,

  // Read, word two cycles later
  input  logic        read,
  input  logic [5:0]  read_port,
  output logic [31:0] next_eligible,
  output logic [23:0] rate,
  output logic        rate_valid,

  // Next-eligible time or rate write
  input  logic        write_time,
  input  logic        write_rate,
  input  logic [5:0]  write_port,
  input  logic [31:0] write_next_eligible,
  input  logic [23:0] write_rate_value,

  // Rate-valid update
  input  logic        valid_update,
  input  logic [5:0]  valid_port,
  input  logic        valid_value,

  // Memory test
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  import voqs_pkg::SHAPER_RATE_LSB;

  logic [63:0] read_data;
  logic [5:0]  read_port_held;
  logic [63:0] rate_valid_flops;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Write the time in bits 31:0 and the rate above it
  always_comb begin
    // Start every port at the time of the sweep. A zero would read as a time up to 2^31 cycles ahead
    // when the sweep follows a memory test, and the port would wait until the time base caught up.
    if (sweep) begin
      write_enable = 1'b1;
      write_address = sweep_address;
      write_data = {32'd0, sweep_time};
      write_mask = '1;
    end else begin
      write_enable = write_time || write_rate;
      write_address = write_port;
      write_data = {8'd0, write_rate_value, write_next_eligible};
      write_mask = {{32{write_rate}}, {32{write_time}}};
    end
  end

  voqs_sram_64x64 u_shaper (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (read),
    .ren               (read),
    .raddr             (read_port),
    .rdata             (read_data),
    .wen               (write_enable),
    .waddr             (write_address),
    .wdata             (write_data),
    .wmask             (write_mask),
    .bist_en           (bist_en),
    .bist_ren          (bist_ren),
    .bist_wen          (bist_wen),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata)
  );

  assign bist_rdata = read_data;

  // Keep one rate-valid flop a port
  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      rate_valid_flops <= '0;
    end else if (valid_update) begin
      rate_valid_flops[valid_port] <= valid_value;
    end
  end

  // Register the word and its flag
  always_ff @(posedge clk) begin
    read_port_held <= read_port;
    next_eligible <= read_data[31:0];
    rate <= read_data[SHAPER_RATE_LSB +: 24];
    rate_valid <= rate_valid_flops[read_port_held];
  end

endmodule
