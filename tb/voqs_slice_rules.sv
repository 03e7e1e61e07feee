// Slice internal rules

// These rules are bound inside the pipeline, because no port shows them.
// Each holds from the first reset on, and not in a scan shift, which leaves
// random state.

// Wheel: the sweep stops pops, the links hold only queue numbers, and a
// search that finds nothing a full turn behind jumps to the current slot
module voqs_wheel_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         sweep,
  input logic         pop_enable,
  input logic         bist_en,
  input logic         advance,
  input logic         element_last,
  input logic [63:0]  links_rdata,
  input logic         apply,
  input logic         search_found,
  input logic         current_full,
  input logic [7:0]   now_slot,
  input logic [7:0]   served_slot
);

  localparam logic [63:0] LINK_SPARE = {4{16'hFE00}};

  bit         reset_seen = 0;
  int         running = 0;
  logic       link_read = 0;
  logic [1:0] full_history = '0;
  logic       jump_due = 0;
  logic [7:0] jump_slot;

  // Count cycles out of reset
  always @(posedge clk) begin
    reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;
    running <= (rst_n === 1'b1 && reset_seen) ? running + 1 : 0;
  end

  // Check the pop enable while sweeping
  always @(posedge clk)
    if (reset_seen && rst_n === 1'b1 && sweep === 1'b1 && pop_enable !== 1'b0)
      $error("voqs_wheel: pops enabled while the sweep runs");

  // Check the spare bits of every link read
  always @(posedge clk) begin
    if (running > 1 && link_read && bist_en === 1'b0 && (links_rdata & LINK_SPARE) !== 64'd0)
      $error("voqs_wheel: link word 0x%016h has spare bits set", links_rdata);
    link_read <= advance === 1'b1 && element_last === 1'b0 && bist_en === 1'b0;
  end

  // Check the jump after an empty full-turn search
  always @(posedge clk) begin
    if (running > 3 && jump_due && served_slot !== jump_slot)
      $error("voqs_wheel: served slot %0d after an empty search a full turn behind, not the current slot %0d",
             served_slot, jump_slot);
    jump_due <= running > 3 && apply === 1'b1 && search_found === 1'b0 && full_history[1] === 1'b1
             && sweep === 1'b0;
    jump_slot <= now_slot;
    full_history <= {full_history[0], current_full};
  end

endmodule

// Class mask: every row's clock runs in a reset cycle, so that a reset
// clears the row without waiting for the sweep
module voqs_class_mask_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [63:0] row_clocks
);

  bit          reset_seen = 0;
  logic        in_reset = 0;
  logic [63:0] pulsed = '0;
  logic [63:0] previous = '0;

  // Note each row clock's rising edge
  always @(row_clocks) begin
    pulsed = pulsed | (row_clocks & ~previous);
    previous = row_clocks;
  end

  // Check the rows of each reset cycle at the next falling edge
  always @(posedge clk) begin
    reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;
    in_reset <= rst_n === 1'b0 && reset_seen && scan_en === 1'b0;
  end

  always @(negedge clk) begin
    if (in_reset && pulsed !== '1)
      $error("voqs_class_mask: row clocks %h did not run in a reset cycle", ~pulsed);
    pulsed = '0;
  end

endmodule

bind voqs_wheel voqs_wheel_rules u_rules (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .sweep        (sweep),
  .pop_enable   (pop_enable),
  .bist_en      (bist_en),
  .advance      (advance),
  .element_last (element_last),
  .links_rdata  (links_rdata),
  .apply        (apply),
  .search_found (search_found),
  .current_full (current_full),
  .now_slot     (now_slot),
  .served_slot  (served_slot)
);

// The row clocks are listed from row 63 down to row 0
bind voqs_class_mask voqs_class_mask_rules u_rules (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .row_clocks ({
    g_port[63].port_clk, g_port[62].port_clk, g_port[61].port_clk, g_port[60].port_clk,
    g_port[59].port_clk, g_port[58].port_clk, g_port[57].port_clk, g_port[56].port_clk,
    g_port[55].port_clk, g_port[54].port_clk, g_port[53].port_clk, g_port[52].port_clk,
    g_port[51].port_clk, g_port[50].port_clk, g_port[49].port_clk, g_port[48].port_clk,
    g_port[47].port_clk, g_port[46].port_clk, g_port[45].port_clk, g_port[44].port_clk,
    g_port[43].port_clk, g_port[42].port_clk, g_port[41].port_clk, g_port[40].port_clk,
    g_port[39].port_clk, g_port[38].port_clk, g_port[37].port_clk, g_port[36].port_clk,
    g_port[35].port_clk, g_port[34].port_clk, g_port[33].port_clk, g_port[32].port_clk,
    g_port[31].port_clk, g_port[30].port_clk, g_port[29].port_clk, g_port[28].port_clk,
    g_port[27].port_clk, g_port[26].port_clk, g_port[25].port_clk, g_port[24].port_clk,
    g_port[23].port_clk, g_port[22].port_clk, g_port[21].port_clk, g_port[20].port_clk,
    g_port[19].port_clk, g_port[18].port_clk, g_port[17].port_clk, g_port[16].port_clk,
    g_port[15].port_clk, g_port[14].port_clk, g_port[13].port_clk, g_port[12].port_clk,
    g_port[11].port_clk, g_port[10].port_clk, g_port[9].port_clk, g_port[8].port_clk,
    g_port[7].port_clk, g_port[6].port_clk, g_port[5].port_clk, g_port[4].port_clk,
    g_port[3].port_clk, g_port[2].port_clk, g_port[1].port_clk, g_port[0].port_clk
  })
);
