// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int  CHAINS = 2,
  parameter real PERIOD_NS = 5.0
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int     lengths [CHAINS];
  bit     inverted [CHAINS];
  int     checked [CHAINS];
  int     errors [CHAINS];
  bit     pattern [CHAINS][$];
  longint state;
  int     longest;
  int     value;
  int     total_errors;

  initial begin
    shift_clk = 0;
    scan_in = '0;

    // Read each chain's length and inversion
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("shift: FAIL no length for chain %0d", chain);
        $error("no chain length");
        $finish(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("shift: FAIL no inversion for chain %0d", chain);
        $error("no chain inversion");
        $finish(1);
      end
      inverted[chain] = value != 0;
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // Draw a pattern for each chain, twice as long as the longest chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 64'h9e37_79b9_7f4a_7c15 + chain;
      for (int bit_index = 0; bit_index < 2 * longest + 2; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        pattern[chain].push_back(state[40]);
      end
    end
    $display("shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, 2 * longest + 2);

    // Shift: drive on the falling edge, compare just before the rising edge
    for (int cycle = 0; cycle < 2 * longest + 2; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ inverted[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - lengths[chain]] ^ inverted[chain]);
          end
        end
      end
      shift_clk = 1;
      #(PERIOD_NS / 2.0);
      shift_clk = 0;
      if (cycle % 1000 == 999)
        $display("shift: %0d of %0d cycles", cycle + 1, 2 * longest + 2);
    end

    // Report each chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, lengths[chain],
               inverted[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0)
      $display("SHIFT PASS");
    else begin
      $display("SHIFT FAIL: %0d bits wrong", total_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
