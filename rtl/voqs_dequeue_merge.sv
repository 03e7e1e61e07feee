// Dequeue command merge

module voqs_dequeue_merge
  import voqs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [SLICES*PIPELINES-1:0]            slice_deq_valid,
  input  logic [SLICES*PIPELINES*COMMAND_BITS-1:0] slice_deq_data,
  output logic [SLICES*PIPELINES-1:0]            slice_deq_credit,
  output logic [LANES-1:0]                       deq_valid,
  output logic [LANES*COMMAND_BITS-1:0]          deq_data,
  input  logic [LANES-1:0]                       deq_ready,
  output logic                                   empty
);

  // Lane i serves pipeline i / SLICES of slice i % SLICES, so the
  // round-robin order visits every slice before the second pipelines.
  localparam int INPUTS     = SLICES * PIPELINES;
  localparam int SLOT       = $clog2(MERGE_DEPTH);
  localparam int COUNT_BITS = SLOT + 1;
  localparam int STAGES     = $clog2(INPUTS);

  // Merge input registers
  logic [INPUTS-1:0]                   input_valid;
  logic [INPUTS-1:0][COMMAND_BITS-1:0] input_data;

  // Lane FIFOs
  logic [INPUTS-1:0][MERGE_DEPTH-1:0][COMMAND_BITS-1:0] fifo;
  logic [INPUTS-1:0][SLOT-1:0]         read_slot;
  logic [INPUTS-1:0][SLOT-1:0]         write_slot;

  // Pick stage state
  // The waiting count holds the entries of a FIFO that are not yet picked.
  // A picked entry stays in the FIFO until the move stage reads it.
  logic [INPUTS-1:0][COUNT_BITS-1:0]   waiting;
  logic [INPUTS-1:0]                   waiting_any;
  logic [INPUTS-1:0]                   pointer_mask;
  logic [INPUTS-1:0][LANES-1:0]        route;

  // Output skid buffers behind the port registers
  logic [LANES-1:0][1:0]               skid_count;
  logic [LANES-1:0][COMMAND_BITS-1:0]  skid_first;
  logic [LANES-1:0][COMMAND_BITS-1:0]  skid_second;
  logic [LANES-1:0][1:0]               output_count;

  logic [INPUTS-1:0]                   request;
  logic [INPUTS-1:0][3:0]              rank;
  logic [3:0]                          offers;
  logic [3:0]                          upper_offers;
  logic [LANES-1:0]                    incoming;
  logic [LANES-1:0]                    lane_open;
  logic [LANES-1:0][3:0]               open_earlier;
  logic [3:0]                          open_total;
  logic [INPUTS-1:0][LANES-1:0]        route_next;
  logic [INPUTS-1:0]                   picked;
  logic [INPUTS-1:0]                   pointer_mask_next;
  logic [INPUTS-1:0]                   popped;
  logic [INPUTS-1:0][COMMAND_BITS-1:0] lane_head;
  logic [LANES-1:0][COMMAND_BITS-1:0]  arriving;
  logic [LANES-1:0]                    port_load;

  // Join two saturating thermometer counts
  function automatic logic [3:0] join_counts(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] total;
    for (int k = 0; k < 4; k++) begin
      total[k] = first[k] || second[k];
      for (int m = 1; m <= k; m++) begin
        total[k] = total[k] || (first[m-1] && second[k-m]);
      end
    end
    return total;
  endfunction

  // Step a FIFO slot, wrapping at the depth
  function automatic logic [SLOT-1:0] next_slot(input logic [SLOT-1:0] slot);
    return slot == SLOT'(MERGE_DEPTH - 1) ? '0 : slot + SLOT'(1);
  endfunction

  // Count the set bits up to each position, saturating at four
  function automatic logic [INPUTS-1:0][3:0] prefix_counts(input logic [INPUTS-1:0] bits);
    logic [STAGES:0][INPUTS-1:0][3:0] scan;
    for (int i = 0; i < INPUTS; i++) begin
      scan[0][i] = {3'b000, bits[i]};
    end
    for (int d = 0; d < STAGES; d++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (i >= (1 << d)) begin
          scan[d+1][i] = join_counts(scan[d][i - (1 << d)], scan[d][i]);
        end else begin
          scan[d+1][i] = scan[d][i];
        end
      end
    end
    return scan[STAGES];
  endfunction

  // Register the slices' pushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        input_valid[i] <= slice_deq_valid[2*(i%SLICES) + i/SLICES];
      end
    end
  end

  // Gate each input register and each FIFO entry on its own load
  // An input register's gate takes the slice's valid as it arrives, because
  // nothing earlier tells of the command. It is the latest enable here.
  for (genvar i = 0; i < INPUTS; i++) begin : g_lane
    localparam int SOURCE = 2*(i%SLICES) + i/SLICES;

    logic                    input_clk;
    logic [COMMAND_BITS-1:0] input_command;

    voqs_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (slice_deq_valid[SOURCE]),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (slice_deq_valid[SOURCE]) begin
        input_command <= slice_deq_data[SOURCE*COMMAND_BITS +: COMMAND_BITS];
      end
    end

    assign input_data[i] = input_command;

    // Write every command into its lane FIFO
    for (genvar k = 0; k < MERGE_DEPTH; k++) begin : g_entry
      logic                    entry_write;
      logic                    entry_clk;
      logic [COMMAND_BITS-1:0] entry;

      assign entry_write = input_valid[i] && write_slot[i] == SLOT'(k);

      voqs_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          entry <= input_data[i];
        end
      end

      assign fifo[i][k] = entry;
    end
  end

  // Pick stage

  // Rank each request in round-robin order from the pointer
  // A command in the input register can be picked in the cycle that it is
  // written, because the move stage reads the FIFO a cycle later. Ranks are
  // thermometer codes that saturate at four (bit k set means more than k).
  always_comb begin
    logic [INPUTS-1:0][3:0] upper_including;
    logic [INPUTS-1:0][3:0] all_including;
    logic [3:0]             upper_earlier;
    logic [3:0]             all_earlier;
    request         = waiting_any | input_valid;
    upper_including = prefix_counts(request & pointer_mask);
    all_including   = prefix_counts(request);
    upper_offers    = upper_including[INPUTS-1];
    offers          = all_including[INPUTS-1];
    for (int i = 0; i < INPUTS; i++) begin
      upper_earlier = i == 0 ? 4'b0000 : upper_including[i-1];
      all_earlier   = i == 0 ? 4'b0000 : all_including[i-1];
      if (pointer_mask[i]) begin
        rank[i] = upper_earlier;
      end else begin
        rank[i] = join_counts(upper_offers, all_earlier);
      end
    end
  end

  // Count the open output lanes in lane order
  // A lane is open when its port register, skid buffer and the move in
  // flight together hold at most two commands, because the pick made now
  // lands a cycle after that move.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      incoming[j] = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        incoming[j] = incoming[j] || route[i][j];
      end
      lane_open[j] = {1'b0, output_count[j]} + {2'b00, incoming[j]} <= 3'd2;
    end
    open_total = 4'b0000;
    for (int j = 0; j < LANES; j++) begin
      open_earlier[j] = open_total;
      open_total      = join_counts(open_total, {3'b000, lane_open[j]});
    end
  end

  // Pair the n-th request with the n-th open output lane
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < LANES; j++) begin
        route_next[i][j] = request[i] && lane_open[j] && rank[i] == open_earlier[j];
      end
      picked[i] = request[i] && (open_total & ~rank[i]) != 4'b0000;
    end
  end

  // Move the pointer past the last lane served
  // The pointer is held as a mask of the lanes at or after it, and an empty
  // mask acts as a full one. The new mask is found from the ranks, without
  // encoding the last lane served, to keep the loop short.
  always_comb begin
    logic [3:0] served;
    logic       wrapped;
    logic       beyond;
    served  = offers & open_total;
    wrapped = (served & ~upper_offers) != 4'b0000;
    for (int i = 0; i < INPUTS; i++) begin
      beyond = (served & ~rank[i]) == 4'b0000;
      if (pointer_mask[i]) begin
        pointer_mask_next[i] = wrapped || beyond;
      end else begin
        pointer_mask_next[i] = wrapped && beyond;
      end
    end
  end

  // Load the pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting      <= '0;
      waiting_any  <= '0;
      pointer_mask <= '1;
      route        <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        logic [COUNT_BITS-1:0] held;
        held = waiting[i] + COUNT_BITS'(input_valid[i]);
        waiting[i]     <= held - COUNT_BITS'(picked[i]);
        waiting_any[i] <= held > COUNT_BITS'(1) || (held == COUNT_BITS'(1) && !picked[i]);
      end
      pointer_mask <= pointer_mask_next;
      route        <= route_next;
    end
  end

  // Return a credit for each entry picked
  // The entry is read in the next cycle, well before the credit can bring
  // a new command, so the credit need not wait for the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_deq_credit <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        slice_deq_credit[2*(i%SLICES) + i/SLICES] <= picked[i];
      end
    end
  end

  // Move stage

  // Read the picked lanes' oldest entries through an AND-OR mux
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      popped[i]    = route[i] != '0;
      lane_head[i] = fifo[i][read_slot[i]];
    end
    for (int j = 0; j < LANES; j++) begin
      arriving[j] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        arriving[j] = arriving[j] | ({COMMAND_BITS{route[i][j]}} & lane_head[i]);
      end
    end
  end

  // Advance the FIFO slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot  <= '0;
      write_slot <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        if (input_valid[i]) begin
          write_slot[i] <= next_slot(write_slot[i]);
        end
        if (popped[i]) begin
          read_slot[i] <= next_slot(read_slot[i]);
        end
      end
    end
  end

  // Refill a port register once its command is taken
  // The pins' ready selects the refill directly, so a command leaves the
  // port register in the cycle after the transfer.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      port_load[j]    = !deq_valid[j] || deq_ready[j];
      output_count[j] = {1'b0, deq_valid[j]} + skid_count[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid  <= '0;
      skid_count <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (port_load[j]) begin
          if (skid_count[j] != 2'd0) begin
            deq_valid[j]  <= 1'b1;
            skid_count[j] <= skid_count[j] - 2'd1 + {1'b0, incoming[j]};
          end else begin
            deq_valid[j]  <= incoming[j];
          end
        end else if (incoming[j]) begin
          skid_count[j] <= skid_count[j] + 2'd1;
        end
      end
    end
  end

  // Gate the port data and skid registers of each output lane
  // Their exact loads depend on the ready pins, so the gates open on the
  // registered skid count and incoming move alone.
  for (genvar j = 0; j < LANES; j++) begin : g_output
    logic                    port_clk;
    logic                    first_clk;
    logic                    second_clk;
    logic [COMMAND_BITS-1:0] port_command;
    logic [COMMAND_BITS-1:0] first_command;
    logic [COMMAND_BITS-1:0] second_command;

    voqs_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (skid_count[j] != 2'd0 || incoming[j]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    voqs_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (skid_count[j] != 2'd0 || incoming[j]),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    voqs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (skid_count[j] != 2'd0 && incoming[j]),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge port_clk) begin
      if (port_load[j]) begin
        if (skid_count[j] != 2'd0) begin
          port_command <= skid_first[j];
        end else if (incoming[j]) begin
          port_command <= arriving[j];
        end
      end
    end

    // Keep skid entries in arrival order
    always_ff @(posedge first_clk) begin
      if (port_load[j] && skid_count[j] != 2'd0) begin
        if (skid_count[j] == 2'd2) begin
          first_command <= skid_second[j];
        end else if (incoming[j]) begin
          first_command <= arriving[j];
        end
      end else if (!port_load[j] && incoming[j] && skid_count[j] == 2'd0) begin
        first_command <= arriving[j];
      end
    end

    always_ff @(posedge second_clk) begin
      if (port_load[j] && skid_count[j] == 2'd2 && incoming[j]) begin
        second_command <= arriving[j];
      end else if (!port_load[j] && incoming[j] && skid_count[j] != 2'd0) begin
        second_command <= arriving[j];
      end
    end

    assign deq_data[j*COMMAND_BITS +: COMMAND_BITS] = port_command;
    assign skid_first[j]                            = first_command;
    assign skid_second[j]                           = second_command;
  end

  // Register the empty flag for the BIST drain
  // The flag trails the buffers by a cycle, which the drain's eight quiet
  // cycles cover, and keeps the wide OR off the test controller's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= input_valid == '0 && waiting_any == '0 && route == '0
            && deq_valid == '0 && skid_count == '0;
    end
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  // Check the FIFO and skid bounds
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int i = 0; i < INPUTS; i++) begin
        assert (!(input_valid[i] && waiting[i] == COUNT_BITS'(MERGE_DEPTH)))
          else $error("merge: lane %0d FIFO overflow", i);
      end
      for (int j = 0; j < LANES; j++) begin
        assert (!(!port_load[j] && incoming[j] && skid_count[j] == 2'd2))
          else $error("merge: output %0d skid overflow", j);
      end
    end
  end
  // synopsys translate_on

endmodule
