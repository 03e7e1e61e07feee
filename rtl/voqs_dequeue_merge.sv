// Dequeue command merge

module voqs_dequeue_merge
  import voqs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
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
  localparam int POINTER    = $clog2(INPUTS);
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
  logic [INPUTS-1:0][COUNT_BITS-1:0] fifo_count;
  logic [INPUTS-1:0]                   fifo_nonempty;

  // Round-robin pointer
  logic [POINTER-1:0]                  input_pointer;

  // Merge registers, one an output lane
  logic [LANES-1:0]                    merge_valid;
  logic [LANES-1:0][COMMAND_BITS-1:0]  merge_data;

  // Output skid buffers behind the port registers
  logic [LANES-1:0][1:0]               skid_count;
  logic [LANES-1:0][COMMAND_BITS-1:0]  skid_first;
  logic [LANES-1:0][COMMAND_BITS-1:0]  skid_second;
  logic [LANES-1:0][1:0]               output_count;

  logic [INPUTS-1:0]                   lane_valid;
  logic [INPUTS-1:0][COMMAND_BITS-1:0] lane_head;
  logic [INPUTS-1:0]                   pointer_mask;
  logic [INPUTS-1:0]                   pointer_mask_next;
  logic [3:0]                          offers;
  logic [INPUTS-1:0][3:0]              including;
  logic [INPUTS-1:0][3:0]              earlier;
  logic [LANES-1:0]                    lane_open;
  logic [LANES-1:0][3:0]               open_earlier;
  logic [3:0]                          open_total;
  logic [LANES-1:0][INPUTS-1:0]        pick;
  logic [INPUTS-1:0]                   selected;
  logic [POINTER-1:0]                  input_pointer_next;
  logic [LANES-1:0]                    merge_valid_next;
  logic [LANES-1:0][COMMAND_BITS-1:0]  merge_data_next;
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      if (slice_deq_valid[2*(i%SLICES) + i/SLICES]) begin
        input_data[i] <= slice_deq_data[(2*(i%SLICES) + i/SLICES)*COMMAND_BITS +: COMMAND_BITS];
      end
    end
  end

  // Offer the oldest command of each lane
  // An empty FIFO passes the input register straight to the merge.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      lane_valid[i] = fifo_nonempty[i] || input_valid[i];
      lane_head[i]  = fifo_nonempty[i] ? fifo[i][read_slot[i]] : input_data[i];
    end
  end

  // Count earlier offers in round-robin order from the pointer
  // Lanes at or after the pointer count only among themselves; lanes before
  // it add every offer at or after the pointer. Counts are thermometer codes
  // saturating at four (bit k set means more than k), so each join is an
  // AND-OR and no rotation is needed.
  always_comb begin
    logic [INPUTS-1:0][3:0] upper_including;
    logic [INPUTS-1:0][3:0] all_including;
    logic [3:0]             upper_earlier;
    logic [3:0]             all_earlier;
    upper_including = prefix_counts(lane_valid & pointer_mask);
    all_including   = prefix_counts(lane_valid);
    offers          = all_including[INPUTS-1];
    for (int i = 0; i < INPUTS; i++) begin
      upper_earlier = i == 0 ? 4'b0000 : upper_including[i-1];
      all_earlier   = i == 0 ? 4'b0000 : all_including[i-1];
      if (pointer_mask[i]) begin
        earlier[i] = upper_earlier;
      end else begin
        earlier[i] = join_counts(upper_including[INPUTS-1], all_earlier);
      end
      including[i] = join_counts(earlier[i], {3'b000, lane_valid[i]});
    end
  end

  // Count the open output lanes in lane order
  // A lane is open when its port register, skid buffer and merge register
  // together hold at most two commands, because one more can arrive before
  // the count sees the pins' ready.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_open[j] = {1'b0, output_count[j]} + {2'b00, merge_valid[j]} <= 3'd2;
    end
    open_total = 4'b0000;
    for (int j = 0; j < LANES; j++) begin
      open_earlier[j] = open_total;
      open_total      = join_counts(open_total, {3'b000, lane_open[j]});
    end
  end

  // Pair the n-th offer with the n-th open output lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < INPUTS; i++) begin
        pick[j][i] = lane_open[j] && lane_valid[i] && earlier[i] == open_earlier[j];
      end
    end
    selected = '0;
    for (int j = 0; j < LANES; j++) begin
      selected = selected | pick[j];
    end
  end

  // Move the commands through an AND-OR mux
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      merge_valid_next[j] = pick[j] != '0;
      merge_data_next[j]  = '0;
      for (int i = 0; i < INPUTS; i++) begin
        merge_data_next[j] = merge_data_next[j] | ({COMMAND_BITS{pick[j][i]}} & lane_head[i]);
      end
    end
  end

  // Advance the pointer past the last lane served
  // The last one served is the offer whose count, itself included, equals the
  // smaller of the offers and the open lanes (an AND of thermometer codes).
  always_comb begin
    logic [3:0]         served;
    logic [POINTER-1:0] last;
    served = offers & open_total;
    last   = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (lane_valid[i] && including[i] == served && earlier[i] != served) begin
        last = last | POINTER'(i);
      end
    end
    if (served != 4'b0000) begin
      input_pointer_next = last + POINTER'(1);
    end else begin
      input_pointer_next = input_pointer;
    end
    for (int i = 0; i < INPUTS; i++) begin
      pointer_mask_next[i] = POINTER'(i) >= input_pointer_next;
    end
  end

  // Write and read the lane FIFOs
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      if (input_valid[i] && !(!fifo_nonempty[i] && selected[i])) begin
        fifo[i][write_slot[i]] <= input_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot     <= '0;
      write_slot    <= '0;
      fifo_count    <= '0;
      fifo_nonempty <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        logic push;
        logic pop;
        push = input_valid[i] && !(!fifo_nonempty[i] && selected[i]);
        pop  = fifo_nonempty[i] && selected[i];
        if (push) begin
          write_slot[i] <= write_slot[i] + SLOT'(1);
        end
        if (pop) begin
          read_slot[i] <= read_slot[i] + SLOT'(1);
        end
        if (push && !pop) begin
          fifo_count[i]    <= fifo_count[i] + COUNT_BITS'(1);
          fifo_nonempty[i] <= 1'b1;
        end else if (pop && !push) begin
          fifo_count[i]    <= fifo_count[i] - COUNT_BITS'(1);
          fifo_nonempty[i] <= fifo_count[i] != COUNT_BITS'(1);
        end
      end
    end
  end

  // Return a credit for each command that leaves a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_deq_credit <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        slice_deq_credit[2*(i%SLICES) + i/SLICES] <= selected[i];
      end
    end
  end

  // Load the merge registers and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid   <= '0;
      input_pointer <= '0;
      pointer_mask  <= '1;
    end else begin
      merge_valid   <= merge_valid_next;
      input_pointer <= input_pointer_next;
      pointer_mask  <= pointer_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (merge_valid_next[j]) begin
        merge_data[j] <= merge_data_next[j];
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
            skid_count[j] <= skid_count[j] - 2'd1 + {1'b0, merge_valid[j]};
          end else begin
            deq_valid[j]  <= merge_valid[j];
          end
        end else if (merge_valid[j]) begin
          skid_count[j] <= skid_count[j] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (port_load[j]) begin
        if (skid_count[j] != 2'd0) begin
          deq_data[j*COMMAND_BITS +: COMMAND_BITS] <= skid_first[j];
        end else if (merge_valid[j]) begin
          deq_data[j*COMMAND_BITS +: COMMAND_BITS] <= merge_data[j];
        end
      end
    end
  end

  // Keep skid entries in arrival order
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (port_load[j] && skid_count[j] != 2'd0) begin
        if (skid_count[j] == 2'd2) begin
          skid_first[j] <= skid_second[j];
          if (merge_valid[j]) begin
            skid_second[j] <= merge_data[j];
          end
        end else if (merge_valid[j]) begin
          skid_first[j] <= merge_data[j];
        end
      end else if (!port_load[j] && merge_valid[j]) begin
        if (skid_count[j] == 2'd0) begin
          skid_first[j] <= merge_data[j];
        end else begin
          skid_second[j] <= merge_data[j];
        end
      end
    end
  end

  // Report when no command is held
  assign empty = input_valid == '0 && fifo_nonempty == '0 && merge_valid == '0
              && deq_valid == '0 && skid_count == '0;

  // Check the FIFO and skid bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < INPUTS; i++) begin
        assert (!(input_valid[i] && fifo_count[i] == COUNT_BITS'(MERGE_DEPTH) && !selected[i]))
          else $error("merge: lane %0d FIFO overflow", i);
      end
      for (int j = 0; j < LANES; j++) begin
        assert (!(!port_load[j] && merge_valid[j] && skid_count[j] == 2'd2))
          else $error("merge: output %0d skid overflow", j);
      end
    end
  end

endmodule
