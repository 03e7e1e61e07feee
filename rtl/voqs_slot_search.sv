// Nonempty slot search

module voqs_slot_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         kill,
  input  logic [255:0] nonempty,
  input  logic         clear,
  input  logic [7:0]   clear_slot,
  input  logic [255:0] nonempty_now,
  input  logic [7:0]   first,
  input  logic [7:0]   last,
  output logic         done,
  output logic         found,
  output logic [7:0]   slot,
  output logic [7:0]   limit
);

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] at_or_above(input logic [3:0] bound);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = 4'(i) >= bound;
    end
    return mask;
  endfunction

  function automatic logic [15:0] at_or_below(input logic [3:0] bound);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = 4'(i) <= bound;
    end
    return mask;
  endfunction

  // Reduce each group of 16 slots to flags for the upper and lower part of the window
  function automatic logic [31:0] window_groups(input logic [255:0] bits, input logic [7:0] from,
                                                input logic [7:0] to);
    logic [3:0]  from_group;
    logic [3:0]  to_group;
    logic [15:0] from_bits;
    logic [15:0] to_bits;
    logic        wrapped;
    logic [15:0] group_bits;
    logic        whole;
    logic        above;
    logic        below;
    logic        between;
    logic [15:0] upper;
    logic [15:0] lower;
    from_group = from[7:4];
    to_group = to[7:4];
    from_bits = at_or_above(from[3:0]);
    to_bits = at_or_below(to[3:0]);
    wrapped = from > to;
    for (int g = 0; g < 16; g++) begin
      group_bits = bits[16*g +: 16];
      whole = |group_bits;
      above = |(group_bits & from_bits);
      below = |(group_bits & to_bits);
      between = |(group_bits & from_bits & to_bits);
      if (wrapped) begin
        upper[g] = 4'(g) > from_group ? whole : (4'(g) == from_group && above);
        lower[g] = 4'(g) < to_group ? whole : (4'(g) == to_group && below);
      end else begin
        if (4'(g) == from_group && 4'(g) == to_group) begin
          upper[g] = between;
        end else if (4'(g) == from_group) begin
          upper[g] = above;
        end else if (4'(g) == to_group) begin
          upper[g] = below;
        end else begin
          upper[g] = 4'(g) > from_group && 4'(g) < to_group && whole;
        end
        lower[g] = 1'b0;
      end
    end
    return {upper, lower};
  endfunction

  // Take out the slot of a walk that starts this cycle. Both sets of flags are built and the start
  // decision, which comes late, only selects one.
  logic [255:0] kept;
  logic [31:0]  groups_all;
  logic [31:0]  groups_kept;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      kept[i] = nonempty[i] && 8'(i) != clear_slot;
    end
    groups_all = window_groups(nonempty, first, last);
    groups_kept = window_groups(kept, first, last);
  end

  // First stage
  logic        scan_valid;
  logic [7:0]  scan_first;
  logic [7:0]  scan_last;
  logic [15:0] scan_upper;
  logic [15:0] scan_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_first <= 8'd0;
      scan_last <= 8'd0;
      scan_upper <= 16'd0;
      scan_lower <= 16'd0;
    end else begin
      scan_valid <= start;
      scan_first <= first;
      scan_last <= last;
      {scan_upper, scan_lower} <= clear ? groups_kept : groups_all;
    end
  end

  // Pick the first group of each part and the first slot in it. The group flag already
  // holds a slot at or below the last one, and the first set bit is the lowest, so only
  // the slots before the first one need a mask.
  logic [3:0]  upper_group;
  logic [3:0]  lower_group;
  logic [15:0] upper_mask;
  logic [15:0] upper_bits;
  logic [15:0] lower_bits;
  logic        in_upper;
  logic        any;
  logic [3:0]  group;
  logic [15:0] bits;
  logic        hit;
  logic [3:0]  bit_index;

  always_comb begin
    upper_group = first_set(scan_upper);
    lower_group = first_set(scan_lower);
    upper_mask = upper_group == scan_first[7:4] ? at_or_above(scan_first[3:0]) : 16'hFFFF;
    upper_bits = nonempty_now[16*upper_group +: 16] & upper_mask;
    lower_bits = nonempty_now[16*lower_group +: 16];
    in_upper = |scan_upper;
    any = in_upper || (|scan_lower);
    group = in_upper ? upper_group : lower_group;
    bits = in_upper ? upper_bits : lower_bits;
    hit = any && (|bits);
    bit_index = first_set(bits);
  end

  // Second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      found <= 1'b0;
      slot <= 8'd0;
      limit <= 8'd0;
    end else begin
      done <= scan_valid && !kill && (hit || !any);
      found <= hit;
      slot <= {group, bit_index};
      limit <= scan_last;
    end
  end

endmodule
