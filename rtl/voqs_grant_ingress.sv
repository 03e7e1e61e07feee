// Grant and backlog ingress

module voqs_grant_ingress
  import voqs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic [LANES-1:0]               in_valid,
  input  logic [LANES*ITEM_BITS-1:0]     in_data,
  output logic [LANES-1:0]               in_ready,
  output logic [LANES-1:0]               spine_valid,
  output logic [LANES*ITEM_BITS-1:0]     spine_data,
  input  logic [SLICES*LANES-1:0]        credit_return,
  output logic                           idle
);

  localparam int TARGETS      = SLICES * PIPELINES;
  localparam int CREDIT_WIDTH = $clog2(INGRESS_DEPTH + 1);

  // Port registers
  logic [LANES-1:0]                port_valid;
  logic [LANES-1:0][ITEM_BITS-1:0] port_data;

  // Skid buffers, entry 0 oldest
  logic [LANES-1:0][1:0]           skid_count;
  logic [LANES-1:0][ITEM_BITS-1:0] skid_first;
  logic [LANES-1:0][ITEM_BITS-1:0] skid_second;

  // Credits toward the slices' FIFOs
  logic [TARGETS-1:0][CREDIT_WIDTH-1:0] credit;
  logic [SLICES*LANES-1:0]                   credit_return_q;

  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][ITEM_BITS-1:0] head_data;
  logic [LANES-1:0][3:0]           target;
  logic [LANES-1:0]                go;
  logic [1:0]                      first_lane;
  logic [TARGETS-1:0][1:0]         taken;
  logic [TARGETS-1:0][1:0]         returned;
  logic [TARGETS-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [LANES-1:0][1:0]           skid_count_next;

  // Pick each lane's oldest item
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_valid[k] = port_valid[k] || skid_count[k] != 2'd0;
      head_data[k]  = skid_count[k] != 2'd0 ? skid_first[k] : port_data[k];
      target[k]     = head_data[k][ITEM_BITS-1 -: 4];
    end
  end

  // Steer heads from a rotating first lane, at most two a pipeline and within its credit
  // A fixed lane order let newer items on low lanes pass an older item on a
  // high lane for hundreds of cycles while its pipeline was backed up.
  always_comb begin
    logic [1:0] earlier;
    logic [1:0] lane;
    logic [1:0] other;
    go = '0;
    for (int i = 0; i < LANES; i++) begin
      lane    = first_lane + 2'(i);
      earlier = 2'd0;
      for (int j = 0; j < i; j++) begin
        other = first_lane + 2'(j);
        if (go[other] && target[other] == target[lane]) begin
          earlier = earlier + 2'd1;
        end
      end
      case (earlier)
        2'd0:    go[lane] = head_valid[lane] && credit[target[lane]] != '0;
        2'd1:    go[lane] = head_valid[lane] && credit[target[lane]] > CREDIT_WIDTH'(1);
        default: go[lane] = 1'b0;
      endcase
    end
  end

  // Rotate the first lane every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      first_lane <= first_lane + 2'd1;
    end
  end

  // Count the items sent and the credits returned
  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      taken[t] = 2'd0;
      for (int k = 0; k < LANES; k++) begin
        if (go[k] && target[k] == t[3:0]) begin
          taken[t] = taken[t] + 2'd1;
        end
      end
      returned[t]    = {1'b0, credit_return_q[2*t]} + {1'b0, credit_return_q[2*t+1]};
      credit_next[t] = credit[t] - CREDIT_WIDTH'(taken[t]) + CREDIT_WIDTH'(returned[t]);
    end
  end

  // Work out the skid occupancy after this cycle
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      skid_count_next[k] = skid_count[k];
      if (port_valid[k] && !(skid_count[k] == 2'd0 && go[k])) begin
        skid_count_next[k] = skid_count_next[k] + 2'd1;
      end
      if (go[k] && skid_count[k] != 2'd0) begin
        skid_count_next[k] = skid_count_next[k] - 2'd1;
      end
    end
  end

  // Capture the pins' valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  // Hold each lane's items on gated clocks
  // The skid and spine registers load on the late steering decision, so
  // their gates open on the registered states that allow a load.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                 port_clk;
    logic                 first_clk;
    logic                 second_clk;
    logic                 spine_clk;
    logic [ITEM_BITS-1:0] port_item;
    logic [ITEM_BITS-1:0] first_item;
    logic [ITEM_BITS-1:0] second_item;
    logic [ITEM_BITS-1:0] spine_item;

    voqs_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (in_ready[k]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    voqs_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (port_valid[k] || skid_count[k][1]),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    voqs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (port_valid[k] && skid_count[k] == 2'd1),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    voqs_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (head_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (spine_clk)
    );

    // Capture the pins
    // The data register loads whenever ready is high, so the pin's valid only reaches one flop.
    always_ff @(posedge port_clk) begin
      if (in_ready[k]) begin
        port_item <= in_data[k*ITEM_BITS +: ITEM_BITS];
      end
    end

    // Update the skid buffer
    always_ff @(posedge first_clk) begin
      if (skid_count[k] == 2'd0) begin
        if (port_valid[k] && !go[k]) begin
          first_item <= port_data[k];
        end
      end else if (skid_count[k] == 2'd1) begin
        if (port_valid[k] && go[k]) begin
          first_item <= port_data[k];
        end
      end else if (go[k]) begin
        first_item <= skid_second[k];
      end
    end

    always_ff @(posedge second_clk) begin
      if (skid_count[k] == 2'd1 && port_valid[k] && !go[k]) begin
        second_item <= port_data[k];
      end
    end

    // Drive the spine
    always_ff @(posedge spine_clk) begin
      if (go[k]) begin
        spine_item <= head_data[k];
      end
    end

    assign port_data[k]                         = port_item;
    assign skid_first[k]                        = first_item;
    assign skid_second[k]                       = second_item;
    assign spine_data[k*ITEM_BITS +: ITEM_BITS] = spine_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Raise ready only with room for the item in the port register and one more
  // Ready assumes the port register fills, which keeps the pins' valid out of this path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        in_ready[k] <= enable && ({1'b0, skid_count_next[k]} + {2'b00, in_ready[k]} <= 3'd1);
      end
    end
  end

  // Keep the credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int t = 0; t < TARGETS; t++) begin
        credit[t] <= CREDIT_WIDTH'(INGRESS_DEPTH);
      end
    end else begin
      credit_return_q <= credit_return;
      credit          <= credit_next;
    end
  end

  // Drive the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= go;
    end
  end

  // Report when nothing is held and every credit is back
  always_comb begin
    idle = port_valid == '0 && spine_valid == '0 && credit_return_q == '0;
    for (int k = 0; k < LANES; k++) begin
      if (skid_count[k] != 2'd0) begin
        idle = 1'b0;
      end
    end
    for (int t = 0; t < TARGETS; t++) begin
      if (credit[t] != CREDIT_WIDTH'(INGRESS_DEPTH)) begin
        idle = 1'b0;
      end
    end
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  // Check the credit bookkeeping
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int t = 0; t < TARGETS; t++) begin
        assert (credit_next[t] <= CREDIT_WIDTH'(INGRESS_DEPTH))
          else $error("ingress: credit of pipeline %0d above the FIFO depth", t);
      end
      for (int k = 0; k < LANES; k++) begin
        assert (!(port_valid[k] && skid_count[k] == 2'd2))
          else $error("ingress: lane %0d skid overflow", k);
      end
    end
  end
  // synopsys translate_on

endmodule
