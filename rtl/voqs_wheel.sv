// Calendar wheel

module voqs_wheel
  import voqs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [6:0]  sweep_addr,
  input  logic [3:0]  granularity,
  input  logic [31:0] time_now,
  input  logic        ins_valid,
  input  logic [8:0]  ins_queue,
  input  logic [31:0] ins_time,
  output logic        pop_valid,
  output logic [8:0]  pop_queue,
  input  logic        pop_ready,
  input  logic        pop_enable,
  output logic        busy,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata_heads,
  output logic [63:0] bist_rdata_links
);

  // Served slot, its start time and the bitmap
  logic [7:0]   served_slot;
  logic [31:0]  served_time;
  logic [255:0] nonempty;

  // Time base, kept as the start time and index of the current slot
  logic [3:0]  slot_bits;
  logic [31:0] now_start;
  logic [7:0]  now_slot;
  logic [31:0] now_horizon;
  logic        rescale;
  logic [31:0] input_mask;
  logic [31:0] input_start;

  assign input_mask = 32'hFFFF_FFFF << granularity;
  assign input_start = time_now & input_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_bits <= GRANULARITY_RESET;
      now_start <= 32'd0;
      now_slot <= 8'd0;
      now_horizon <= 32'd0;
      rescale <= 1'b0;
    end else begin
      slot_bits <= granularity;
      now_start <= input_start;
      now_slot <= 8'(time_now >> granularity);
      now_horizon <= input_start - (32'd255 << granularity);
      rescale <= granularity != slot_bits;
    end
  end

  // Masks of the slot field and of offsets past 511 slots
  logic [31:0] slot_mask;
  logic [31:0] slot_field;
  logic [30:0] above_offset;

  always_comb begin
    slot_mask = 32'hFFFF_FFFF << slot_bits;
    slot_field = 32'h0000_00FF << slot_bits;
    above_offset = 31'h7FFF_FE00 << slot_bits;
  end

  logic        lag_negative;
  logic        lag_full;
  logic [7:0]  current_next;

  // Find the current slot, held to 255 slots past the served one
  always_comb begin
    lag_negative = $signed(now_start - served_time) < 0;
    lag_full = $signed(now_horizon - served_time) >= 0;
    if (lag_negative) begin
      current_next = served_slot;
    end else if (lag_full) begin
      current_next = served_slot - 8'd1;
    end else begin
      current_next = now_slot;
    end
  end

  logic [7:0] current_slot;
  logic       current_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot <= 8'd0;
      current_full <= 1'b0;
    end else begin
      current_slot <= current_next;
      current_full <= !lag_negative && lag_full;
    end
  end

  // Register the insert, with its time cut to the slot start
  logic        in_valid;
  logic [8:0]  in_queue;
  logic [31:0] in_time;
  logic [7:0]  in_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ins_valid && !sweep;
    end
  end

  always_ff @(posedge clk) begin
    in_queue <= ins_queue;
    in_time <= ins_time & input_mask;
    in_index <= 8'(ins_time >> granularity);
  end

  // Measure the insert time from the served slot, clamped to 0..511 slots
  logic [31:0] insert_time;
  logic [8:0]  insert_offset;

  always_comb begin
    insert_time = in_time - served_time;
    if (insert_time[31]) begin
      insert_offset = 9'd0;
    end else if (|(insert_time[30:0] & above_offset)) begin
      insert_offset = 9'd511;
    end else begin
      insert_offset = 9'(insert_time >> slot_bits);
    end
  end

  logic        special;
  logic        apply;
  logic [7:0]  target_ahead;
  logic        place_valid;
  logic [8:0]  place_queue;
  logic [8:0]  place_offset;
  logic [7:0]  place_moved;
  logic [7:0]  place_index;
  logic        place_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= in_valid && !sweep;
    end
  end

  always_ff @(posedge clk) begin
    place_queue <= in_queue;
    place_offset <= insert_offset;
    place_moved <= apply ? target_ahead : 8'd0;
    place_index <= in_index;
    place_stale <= special;
  end

  // Choose the slot against the served slot of this cycle. The bitmap is read at all three
  // candidates from register indexes, because the choice itself comes late in the cycle.
  logic [9:0]   ahead;
  logic [7:0]   insert_slot;
  logic         insert_nonempty;
  logic [255:0] behind_served;

  always_comb begin
    ahead = {1'b0, place_offset} - {2'b00, place_moved};
    behind_served = {nonempty[254:0], nonempty[255]};
    if (place_stale || ahead[9] || ahead == 10'd0) begin
      insert_slot = served_slot;
      insert_nonempty = nonempty[served_slot];
    end else if (ahead >= 10'd255) begin
      insert_slot = served_slot - 8'd1;
      insert_nonempty = behind_served[served_slot];
    end else begin
      insert_slot = place_index;
      insert_nonempty = nonempty[place_index];
    end
  end

  // Write stage of the insert, and the slot of the insert before it
  logic       write_valid;
  logic [8:0] write_queue;
  logic [7:0] write_slot;
  logic       write_nonempty;
  logic       write_forward;
  logic [8:0] write_previous;
  logic       older_valid;
  logic [7:0] older_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      write_valid <= place_valid && !sweep;
      older_valid <= write_valid && !sweep;
    end
  end

  always_ff @(posedge clk) begin
    write_queue <= place_queue;
    write_slot <= insert_slot;
    write_nonempty <= insert_nonempty || (write_valid && write_slot == insert_slot);
    write_forward <= write_valid && write_slot == insert_slot;
    write_previous <= write_queue;
    older_slot <= write_slot;
  end

  // Set the slot in the write stage
  logic [255:0] insert_set;

  always_comb begin
    insert_set = 256'd0;
    insert_set[write_slot] = write_valid;
  end

  // Search for the first nonempty slot from the served one to the current one
  logic         walk_start;
  logic         settle;
  logic [255:0] start_clear;
  logic         search_done;
  logic         search_found;
  logic [7:0]   search_slot;
  logic [7:0]   search_limit;

  always_comb begin
    start_clear = 256'd0;
    start_clear[search_slot] = walk_start;
  end

  voqs_slot_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (!special && !settle),
    .kill         (apply || special),
    .nonempty     (nonempty | insert_set),
    .clear        (walk_start),
    .clear_slot   (search_slot),
    .nonempty_now (nonempty | insert_set),
    .first        (served_slot),
    .last         (current_slot),
    .done         (search_done),
    .found        (search_found),
    .slot         (search_slot),
    .limit        (search_limit)
  );

  // Carry the full-window flag beside the search
  logic scan_full;
  logic search_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_full <= 1'b0;
      search_full <= 1'b0;
    end else begin
      scan_full <= current_full;
      search_full <= scan_full;
    end
  end

  // Act on the search result
  logic       start_pending;
  logic       walk_active;
  logic [7:0] target;
  logic       hazard;
  logic       jump;
  logic       walk_free;

  always_comb begin
    target = search_found ? search_slot : search_limit;
    target_ahead = target - served_slot;
    jump = !search_found && search_full;
    walk_free = !start_pending && !walk_active && pop_enable;
    // An insert decided in the last two cycles is not in the search's bitmap.
    // Moving the served slot past it would leave it a whole turn behind.
    if (jump) begin
      hazard = write_valid || older_valid;
    end else begin
      hazard = (write_valid && 8'(write_slot - served_slot) < target_ahead)
            || (older_valid && 8'(older_slot - served_slot) < target_ahead);
    end
    apply = search_done && !place_valid && !hazard && !sweep && !rescale
         && (!search_found || walk_free);
    walk_start = apply && search_found;
    special = sweep || rescale || (apply && jump);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b1;
    end else begin
      settle <= special;
    end
  end

  // Move the served slot, adding a turn when the index wraps
  logic [31:0] rescaled_time;
  logic [31:0] next_turn;
  logic [31:0] target_base;
  logic [31:0] target_time;

  always_comb begin
    rescaled_time = served_time & slot_mask;
    next_turn = served_time + (32'd256 << slot_bits);
    target_base = target < served_slot ? next_turn : served_time;
    target_time = (target_base & ~slot_field) | (32'(target) << slot_bits);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_slot <= 8'd0;
      served_time <= 32'd0;
    end else if (sweep || (apply && jump)) begin
      served_slot <= now_slot;
      served_time <= now_start;
    end else if (rescale) begin
      served_slot <= 8'(rescaled_time >> slot_bits);
      served_time <= rescaled_time;
    end else if (apply) begin
      served_slot <= target;
      served_time <= target_time;
    end
  end

  // Set and clear slots. An insert that sets the slot of a walk start joins the walk, so the clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      nonempty <= 256'd0;
    end else begin
      nonempty <= (nonempty | insert_set) & ~start_clear;
    end
  end

  // Heads and tails
  logic        heads_ren;
  logic [6:0]  heads_raddr;
  logic [63:0] heads_rdata;
  logic        heads_wen;
  logic [6:0]  heads_waddr;
  logic [63:0] heads_wdata;
  logic [63:0] heads_wmask;
  logic [8:0]  old_tail;
  logic [31:0] field_mask;

  always_comb begin
    heads_ren = place_valid || walk_start;
    heads_raddr = place_valid ? insert_slot[7:1] : search_slot[7:1];
    if (write_forward) begin
      old_tail = write_previous;
    end else begin
      old_tail = write_slot[0] ? heads_rdata[56:48] : heads_rdata[24:16];
    end
    field_mask = write_nonempty ? 32'hFFFF_0000 : 32'hFFFF_FFFF;
    if (sweep) begin
      heads_wen = 1'b1;
      heads_waddr = sweep_addr;
      heads_wdata = 64'd0;
      heads_wmask = {64{1'b1}};
    end else begin
      heads_wen = write_valid;
      heads_waddr = write_slot[7:1];
      heads_wdata = {2{7'd0, write_queue, 7'd0, write_queue}};
      heads_wmask = write_slot[0] ? {field_mask, 32'd0} : {32'd0, field_mask};
    end
  end

  // Open the read clock on a placement or a finished search, because
  // walk_start settles too late for the clock gate
  voqs_sram_128x64 u_heads (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (place_valid || search_done),
    .ren               (heads_ren),
    .raddr             (heads_raddr),
    .rdata             (heads_rdata),
    .wen               (heads_wen),
    .waddr             (heads_waddr),
    .wdata             (heads_wdata),
    .wmask             (heads_wmask),
    .bist_en           (bist_en),
    .bist_ren          (bist_ren),
    .bist_wen          (bist_wen),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata)
  );

  assign bist_rdata_heads = heads_rdata;

  // Start a walk, taking the tail from an insert that writes it this cycle
  logic       start_half;
  logic       start_forward;
  logic [8:0] start_queue;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= walk_start;
    end
  end

  always_ff @(posedge clk) begin
    start_half <= search_slot[0];
    start_forward <= write_valid && write_slot == search_slot;
    start_queue <= write_queue;
  end

  logic [8:0] start_head;
  logic [8:0] start_tail;

  always_comb begin
    start_head = start_half ? heads_rdata[40:32] : heads_rdata[8:0];
    if (start_forward) begin
      start_tail = start_queue;
    end else begin
      start_tail = start_half ? heads_rdata[56:48] : heads_rdata[24:16];
    end
  end

  // Pop loop
  logic        from_head;
  logic [8:0]  head_hold;
  logic [8:0]  tail_hold;
  logic [1:0]  link_quarter;
  logic [63:0] links_rdata;
  logic [8:0]  link_next;
  logic [8:0]  element;
  logic [8:0]  element_tail;
  logic        element_last;
  logic [1:0]  buffer_count;
  logic        advance;

  always_comb begin
    link_next = links_rdata[16*link_quarter +: 9];
    if (start_pending) begin
      element = start_head;
      element_tail = start_tail;
    end else begin
      element = from_head ? head_hold : link_next;
      element_tail = tail_hold;
    end
    element_last = element == element_tail;
    advance = (start_pending || walk_active) && pop_enable && buffer_count != 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      walk_active <= 1'b0;
      from_head <= 1'b0;
    end else if (advance) begin
      walk_active <= !element_last;
      from_head <= 1'b0;
    end else if (start_pending) begin
      walk_active <= 1'b1;
      from_head <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      head_hold <= start_head;
      tail_hold <= start_tail;
    end
    if (advance) begin
      link_quarter <= element[1:0];
    end
  end

  // Links
  logic        links_wen;
  logic [6:0]  links_waddr;
  logic [63:0] links_wdata;
  logic [63:0] links_wmask;

  always_comb begin
    if (sweep) begin
      links_wen = 1'b1;
      links_waddr = sweep_addr;
      links_wdata = 64'd0;
      links_wmask = {64{1'b1}};
    end else begin
      links_wen = write_valid && write_nonempty;
      links_waddr = old_tail[8:2];
      links_wdata = {4{7'd0, write_queue}};
      links_wmask = 64'hFFFF << {old_tail[1:0], 4'd0};
    end
  end

  // Open the read clock on every step of a walk, because the last-element
  // check comes from the link just read and is too late for the clock gate
  voqs_sram_128x64 u_links (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (advance),
    .ren               (advance && !element_last),
    .raddr             (element[8:2]),
    .rdata             (links_rdata),
    .wen               (links_wen),
    .waddr             (links_waddr),
    .wdata             (links_wdata),
    .wmask             (links_wmask),
    .bist_en           (bist_en),
    .bist_ren          (bist_ren),
    .bist_wen          (bist_wen),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata)
  );

  assign bist_rdata_links = links_rdata;

  // Pop buffer of two, so that pop_ready stays out of the loop
  logic [8:0] buffer_queue [2];
  logic       buffer_read;
  logic       buffer_write;
  logic       take;

  assign take = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      buffer_count <= 2'd0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, advance} - {1'b0, take};
      if (advance) begin
        buffer_write <= !buffer_write;
      end
      if (take) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_queue[0] <= 9'd0;
      buffer_queue[1] <= 9'd0;
    end else if (advance) begin
      buffer_queue[buffer_write] <= element;
    end
  end

  assign pop_valid = buffer_count != 2'd0;
  assign pop_queue = buffer_queue[buffer_read];

  // A walk held by pop_enable does not count, so that a drain can finish
  assign busy = in_valid || place_valid || write_valid
             || (pop_enable && (start_pending || walk_active || pop_valid));

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !walk_start || (!start_pending && !walk_active));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !walk_start || nonempty[search_slot]);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !walk_start || !place_valid);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) rescale || settle || !lag_negative);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(start_pending && start_forward) || $past(write_nonempty));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !advance || buffer_count != 2'd2);

  // Slots leave the bitmap only at a walk start, which the search's first stage masks and its second kills
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                  !(u_search.scan_valid && !u_search.kill && u_search.any) || u_search.hit);
  // synopsys translate_on

endmodule
