// Port class state

module voqs_class_mask (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,

  // Port lane read, result one cycle later, and the class after port_read_after that waits next
  input  logic [5:0] port_read_port,
  input  logic [2:0] port_read_class,
  input  logic [2:0] port_read_after,
  output logic       port_active,
  output logic [2:0] port_class,
  output logic [7:0] port_mask,
  output logic [2:0] port_next_class,
  output logic       port_tracked,

  // Record lane read, result one cycle later
  input  logic [5:0] lane_read_port,
  input  logic [2:0] lane_read_class,
  output logic       lane_tracked,

  // Update from the port lane
  input  logic       update,
  input  logic [5:0] update_port,
  input  logic       update_active,
  input  logic [2:0] update_class,
  input  logic [7:0] update_mask
);

  logic [63:0]      active;
  logic [63:0][2:0] served_class;
  logic [63:0][7:0] mask;
  logic [2:0]       port_after;

  // First set bit of the mask after the given class, wrapping
  function automatic logic [2:0] next_after(input logic [7:0] classes, input logic [2:0] after);
    logic [15:0] doubled;
    logic [7:0]  rotated;
    logic [2:0]  offset;
    doubled = {classes, classes};
    rotated = doubled[4'(after) + 4'd1 +: 8];
    offset = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
    return after + 3'd1 + offset;
  endfunction

  // Hold the state of each port, on a clock gated by its reset, clear or update
  for (genvar p = 0; p < 64; p++) begin : g_port
    logic       port_write;
    logic       port_clk;
    logic       row_active;
    logic [2:0] row_class;
    logic [7:0] row_mask;

    assign port_write = update && update_port == 6'(p);

    voqs_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || clear || port_write),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n || clear) begin
        row_active <= 1'b0;
        row_class <= '0;
        row_mask <= '0;
      end else if (port_write) begin
        row_active <= update_active;
        row_class <= update_class;
        row_mask <= update_mask;
      end
    end

    assign active[p] = row_active;
    assign served_class[p] = row_class;
    assign mask[p] = row_mask;
  end

  // Read for the port lane
  always_ff @(posedge clk) begin
    port_active <= active[port_read_port];
    port_class <= served_class[port_read_port];
    port_mask <= mask[port_read_port];
    port_after <= port_read_after;
    port_tracked <= mask[port_read_port][port_read_class]
                    || (active[port_read_port] && served_class[port_read_port] == port_read_class);
  end

  // Choose after the mask is registered, to keep the read mux and the choice in separate cycles
  assign port_next_class = next_after(port_mask, port_after);

  // Read for the record lane
  always_ff @(posedge clk) begin
    lane_tracked <= mask[lane_read_port][lane_read_class]
                    || (active[lane_read_port] && served_class[lane_read_port] == lane_read_class);
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  served_class_not_waiting: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || clear !== 1'b0)
                                             !(update && update_active && update_mask[update_class]))
    else $error("voqs_class_mask: the class on the wheel is also in the mask of port %0d", update_port);
  // synopsys translate_on

endmodule
