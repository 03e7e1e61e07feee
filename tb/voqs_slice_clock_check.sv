// Shift clock check at the slice pins

package voqs_slice_clock_pkg;

  longint  rises [8];
  realtime last [8];

endpackage

// The top's ports do not show a slice's clock in shift, so this check is
// bound inside the top, to each slice's clock pin, and for this check alone.
// A probe takes its slice number from its instance name (g_slice[s]).
module voqs_slice_clock_probe (
  input logic clk
);

  int slice = -1;

  // Find the slice number
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "g_slice[")
        slice = int'(path.getc(i + 8)) - int'("0");
  end

  // Count rising edges
  always @(posedge clk)
    if (slice >= 0 && slice < 8) begin
      voqs_slice_clock_pkg::rises[slice]++;
      voqs_slice_clock_pkg::last[slice] = $realtime;
    end

endmodule

// Every slice's clock must rise exactly once in each scan_clk period of a
// shift, slices g and g+4 together and group g not before group g-1. The
// delay chains may have no delay in RTL, so the quarter-period steps are
// left to the layout's group check.
module voqs_shift_clock_check (
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en
);

  // Look 4.5 ns after each edge, inside the shortest shift period of 5 ns
  localparam realtime LOOK_NS = 4.5;

  logic   shift;
  longint base [8];
  int     periods = 0;
  bit     counting = 0;

  assign shift = test_mode === 1'b1 && scan_en === 1'b1;

  // Start counting when shift begins
  always @(posedge shift) begin
    base = voqs_slice_clock_pkg::rises;
    periods = 0;
    counting = 1;
    $display("shift clock check: counting slice clock edges in every scan_clk period");
  end

  // Check each period
  always @(posedge scan_clk)
    if (shift)
      fork
        check_period();
      join_none

  task automatic check_period();
    longint  count;
    realtime last [8];
    bit      bad = 0;
    #(LOOK_NS);
    periods++;
    last = voqs_slice_clock_pkg::last;
    for (int s = 0; s < 8; s++) begin
      count = voqs_slice_clock_pkg::rises[s] - base[s];
      if (count != 1 || last[s] != last[s % 4] || (s % 4 != 0 && last[s] < last[s % 4 - 1])) begin
        $error("shift clock check: period %0d: slice %0d (group %0d) clock rose %0d times, last at %0.3f ns",
               periods, s, s % 4, count, last[s]);
        bad = 1;
      end
    end
    base = voqs_slice_clock_pkg::rises;
    if (bad)
      $fatal(1, "shift clock check: slice clocks wrong in period %0d", periods);
  endtask

  // Check that no slice clock moves after the last period
  always @(negedge shift)
    if (counting) begin
      counting = 0;
      for (int s = 0; s < 8; s++)
        if (voqs_slice_clock_pkg::rises[s] != base[s])
          $fatal(1, "shift clock check: slice %0d clock rose %0d times after the last period", s,
                 voqs_slice_clock_pkg::rises[s] - base[s]);
      $display("shift clock check: %0d periods, every slice clock rose once in each, in group order", periods);
    end

endmodule

bind voqs_slice voqs_slice_clock_probe u_clock_probe (.clk(clk));
bind voqs_top voqs_shift_clock_check u_shift_clock_check (.scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en));
