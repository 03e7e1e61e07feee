// Revision register

module voqs_revision
  import voqs_pkg::*;
(
  output logic [15:0] revision
);

  localparam logic [15:0] VALUE = {REVISION_MAJOR, REVISION_MINOR};

  // Take each bit from a tie cell of its own
  for (genvar b = 0; b < 16; b++) begin : g_bit
    voqs_tie #(
      .VALUE (VALUE[b])
    ) u_tie (
      .level (revision[b])
    );
  end

endmodule
