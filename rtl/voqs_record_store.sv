// Per-queue record store

module voqs_record_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Clear every word
  input  logic             sweep,
  input  logic [6:0]       sweep_address,

  // Port lane read, record two cycles later
  input  logic             port_read,
  input  logic [8:0]       port_read_queue,
  output logic [31:0]      port_record,

  // Record lane read, credit balance two cycles later
  input  logic             lane_read,
  input  logic [8:0]       lane_read_queue,
  output logic [23:0]      lane_balance,

  // Writes from both lanes
  input  logic             port_write,
  input  logic [8:0]       port_write_queue,
  input  logic [31:0]      port_write_record,
  input  logic             lane_write,
  input  logic [8:0]       lane_write_queue,
  input  logic [31:0]      lane_write_record,

  // Memory test
  input  logic             bist_en,
  input  logic             bist_ren,
  input  logic             bist_wen,
  input  logic [6:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [1:0][63:0] bist_rdata
);

  // Bank is port[0] xor class[0], so neighbouring ports alternate banks
  function automatic logic bank_of(input logic port_low, input logic class_low);
    return port_low ^ class_low;
  endfunction

  logic [1:0][63:0] read_data;
  logic             port_bank;
  logic             port_half;
  logic             lane_bank;
  logic             lane_half;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        port_read_here;
    logic        lane_read_here;
    logic        port_write_here;
    logic        lane_write_here;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [31:0] write_record;
    logic        write_half;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign port_read_here = port_read && (bank_of(port_read_queue[3], port_read_queue[0]) == 1'(b));
    assign lane_read_here = lane_read && (bank_of(lane_read_queue[3], lane_read_queue[0]) == 1'(b));
    assign port_write_here = port_write && (bank_of(port_write_queue[3], port_write_queue[0]) == 1'(b));
    assign lane_write_here = lane_write && (bank_of(lane_write_queue[3], lane_write_queue[0]) == 1'(b));

    // Route the lane that owns this bank
    assign read_enable = port_read_here || lane_read_here;
    assign read_address = port_read_here ? port_read_queue[8:2] : lane_read_queue[8:2];

    assign write_record = port_write_here ? port_write_record : lane_write_record;
    assign write_half = port_write_here ? port_write_queue[1] : lane_write_queue[1];

    // Write one half with the mask, or the whole word while sweeping
    always_comb begin
      if (sweep) begin
        write_enable = 1'b1;
        write_address = sweep_address;
        write_data = '0;
        write_mask = '1;
      end else begin
        write_enable = port_write_here || lane_write_here;
        write_address = port_write_here ? port_write_queue[8:2] : lane_write_queue[8:2];
        write_data = {write_record, write_record};
        write_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end

    voqs_sram_128x64 u_bank (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_clock_enable (read_enable),
      .ren               (read_enable),
      .raddr             (read_address),
      .rdata             (read_data[b]),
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

    assign bist_rdata[b] = read_data[b];

    // synopsys translate_off
    // Judge nothing until a reset follows power-up or a scan shift, which leave random state
    bit reset_seen = 1'b0;
    always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

    one_read: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(port_read_here && lane_read_here))
      else $error("voqs_record_store: two reads of bank %0d in one cycle", b);
    one_write: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(port_write_here && lane_write_here))
      else $error("voqs_record_store: two writes to bank %0d in one cycle", b);
    // synopsys translate_on
  end

  // Remember where each lane's word comes from
  always_ff @(posedge clk) begin
    port_bank <= bank_of(port_read_queue[3], port_read_queue[0]);
    port_half <= port_read_queue[1];
    lane_bank <= bank_of(lane_read_queue[3], lane_read_queue[0]);
    lane_half <= lane_read_queue[1];
  end

  // Register the selected half before any logic uses it
  always_ff @(posedge clk) begin
    port_record <= port_half ? read_data[port_bank][63:32] : read_data[port_bank][31:0];
    lane_balance <= lane_half ? read_data[lane_bank][55:32] : read_data[lane_bank][23:0];
  end

endmodule
