// Ingress FIFO, two in and two out a cycle

module voqs_ingress_fifo
  import voqs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                push_valid,
  input  logic [1:0][ITEM_BITS-1:0] push_data,
  output logic [1:0]                head_valid,
  output logic [1:0][ITEM_BITS-1:0] head_data,
  input  logic [1:0]                take,
  output logic                      empty
);

  localparam int DEPTH = INGRESS_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][ITEM_BITS-1:0] entries;
  logic [INDEX_BITS-1:0]           read_index;
  logic [INDEX_BITS-1:0]           write_index;
  logic [INDEX_BITS:0]             count;
  logic [INDEX_BITS:0]             next_count;
  logic [1:0]                      push_count;
  logic [1:0]                      take_count;

  // The head registers copy the two oldest entries. The late take signals then
  // select only among four early candidates for 64 flops, instead of steering
  // the whole array.
  logic [3:0][ITEM_BITS-1:0]       candidate;
  logic [ITEM_BITS-1:0]            third_entry;
  logic [ITEM_BITS-1:0]            fourth_entry;

  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign take_count = 2'(take[0]) + 2'(take[1]);
  assign next_count = count + (INDEX_BITS + 1)'(push_count) - (INDEX_BITS + 1)'(take_count);

  // Write new items at the tail, each entry on a gated clock
  // The gate opens on the first push alone for both entries at the tail,
  // because the second push is decoded too late for it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 tail;
    logic                 first_write;
    logic                 second_write;
    logic                 entry_clk;
    logic [ITEM_BITS-1:0] entry;

    assign tail         = write_index == INDEX_BITS'(e)
                          || write_index + INDEX_BITS'(1) == INDEX_BITS'(e);
    assign first_write  = push_valid[0] && write_index == INDEX_BITS'(e);
    assign second_write = push_valid[1] && write_index + INDEX_BITS'(1) == INDEX_BITS'(e);

    voqs_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid[0] && tail),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (first_write) begin
        entry <= push_data[0];
      end
      if (second_write) begin
        entry <= push_data[1];
      end
    end

    assign entries[e] = entry;
  end

  // Track the pointers and the fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      head_valid  <= '0;
    end else begin
      read_index  <= read_index + INDEX_BITS'(take_count);
      write_index <= write_index + INDEX_BITS'(push_count);
      count       <= next_count;
      head_valid  <= {next_count > 1, next_count > 0};
    end
  end

  // Line up the next four items, from the heads, the array or the pushes
  assign third_entry  = entries[read_index + INDEX_BITS'(2)];
  assign fourth_entry = entries[read_index + INDEX_BITS'(3)];

  always_comb begin
    candidate[0] = head_valid[0] ? head_data[0] : push_data[0];

    if (head_valid[1]) begin
      candidate[1] = head_data[1];
    end else if (head_valid[0]) begin
      candidate[1] = push_data[0];
    end else begin
      candidate[1] = push_data[1];
    end

    if (count > 2) begin
      candidate[2] = third_entry;
    end else if (count == 2) begin
      candidate[2] = push_data[0];
    end else begin
      candidate[2] = push_data[1];
    end

    if (count > 3) begin
      candidate[3] = fourth_entry;
    end else if (count == 3) begin
      candidate[3] = push_data[0];
    end else begin
      candidate[3] = push_data[1];
    end
  end

  // Advance the heads by the number taken
  always_ff @(posedge clk) begin
    case (take_count)
      2'd1: begin
        head_data[0] <= candidate[1];
        head_data[1] <= candidate[2];
      end
      2'd2: begin
        head_data[0] <= candidate[2];
        head_data[1] <= candidate[3];
      end
      default: begin
        head_data[0] <= candidate[0];
        head_data[1] <= candidate[1];
      end
    endcase
  end

  assign empty = !head_valid[0];

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  // Check the credit and take rules
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(push_valid[1] && !push_valid[0]))
        else $error("ingress FIFO: second push without the first");
      assert (int'(count) + int'(push_count) <= DEPTH + int'(take_count))
        else $error("ingress FIFO: overflow");
      assert (!(take[0] && !head_valid[0]) && !(take[1] && !(take[0] && head_valid[1])))
        else $error("ingress FIFO: take of an empty entry");
    end
  end
  // synopsys translate_on

endmodule
