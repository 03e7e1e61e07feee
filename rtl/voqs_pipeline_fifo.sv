// Pipeline FIFO

module voqs_pipeline_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries shift toward the head, so the head is a register and the arbiter sees it early
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_BITS-1:0]       write_index;

  assign head_valid = (count != '0);
  assign head_data = entries[0];
  assign write_index = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Clock each entry only in the cycles that can change it
  // Every entry but the last shifts on a pop, which comes late from the
  // arbiter. Those entries open whenever the FIFO holds an item instead,
  // because every user pops only a valid head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    if (i == DEPTH - 1) begin : g_tail_enable
      assign entry_enable = push && count >= COUNT_BITS'(DEPTH - 1);
    end else if (i == 0) begin : g_head_enable
      assign entry_enable = head_valid || push;
    end else begin : g_body_enable
      assign entry_enable = head_valid;
    end

    voqs_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (push && write_index == COUNT_BITS'(i)) begin
          entry <= push_data;
        end else if (pop) begin
          entry <= entries[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        if (push && write_index == COUNT_BITS'(i)) begin
          entry <= push_data;
        end
      end
    end

    assign entries[i] = entry;
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush !== 1'b0)
                                !(push && count == COUNT_BITS'(DEPTH) && !pop))
    else $error("voqs_pipeline_fifo: push into a full FIFO");
  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || flush !== 1'b0) !(pop && !head_valid))
    else $error("voqs_pipeline_fifo: pop from an empty FIFO");
  // synopsys translate_on

endmodule
