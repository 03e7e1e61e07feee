// Tie cell

module voqs_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  // Use the kit's tie cells, which a metal change can reconnect
  generate
    if (VALUE) begin : g_high
      TIEHIx1_ASAP7_75t_R u_cell (
        .H (level)
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_cell (
        .L (level)
      );
    end
  endgenerate

endmodule
