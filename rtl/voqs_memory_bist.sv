// March C- memory BIST

module voqs_memory_bist
  import voqs_pkg::*;
#(
  parameter int READ_LATENCY = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  output logic                                  bist_en,
  output logic                                  bist_ren,
  output logic                                  bist_wen,
  output logic [6:0]                            bist_addr,
  output logic [63:0]                           bist_wdata,
  input  logic [MACROS_PER_SLICE-1:0][63:0]     bist_rdata,
  output logic                                  busy,
  output logic                                  done,
  output logic [MACROS_PER_SLICE-1:0]           fail,
  output logic                                  sweep_start
);

  // The shaper macros (index 2 of each pipeline) hold 64 words
  localparam logic [MACROS_PER_SLICE-1:0] SMALL_MACROS = 10'b00100_00100;
  localparam logic [2:0] LAST_ELEMENT    = 3'd5;
  localparam int         DRAIN_CYCLES    = READ_LATENCY + 2;
  localparam int         HANDOFF_CYCLES  = 4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    HANDOFF
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic [2:0] wait_count;

  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       two_ops;
  logic       address_last;

  logic [READ_LATENCY:0] check_valid;
  logic [READ_LATENCY:0] check_value;
  logic [READ_LATENCY:0] check_low;
  logic [MACROS_PER_SLICE-1:0] mismatch;

  // Decode the March element
  always_comb begin
    two_ops     = element != 3'd0 && element != LAST_ELEMENT;
    descending  = element == 3'd3 || element == 3'd4;
    read_value  = element == 3'd2 || element == 3'd4;
    write_value = element == 3'd1 || element == 3'd3;
    op_read     = element != 3'd0 && !write_phase;
    op_write    = element == 3'd0 || write_phase;
  end

  assign address_last = descending ? address == 7'd0 : address == 7'd127;

  // Step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      wait_count  <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= MARCH;
            element     <= '0;
            address     <= '0;
            write_phase <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (address_last) begin
              if (element == LAST_ELEMENT) begin
                state      <= DRAIN;
                wait_count <= 3'(DRAIN_CYCLES);
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
              end
            end else if (descending) begin
              address <= address - 7'd1;
            end else begin
              address <= address + 7'd1;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state       <= HANDOFF;
            wait_count  <= 3'(HANDOFF_CYCLES);
            sweep_start <= 1'b1;
          end
        end

        HANDOFF: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_ren   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= '0;
    end else begin
      bist_en    <= state == MARCH || state == DRAIN;
      bist_ren   <= state == MARCH && op_read;
      bist_wen   <= state == MARCH && op_write;
      bist_addr  <= address;
      bist_wdata <= {64{write_value}};
    end
  end

  // Delay the expected data to the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-1:0], state == MARCH && op_read};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[READ_LATENCY-1:0], read_value};
    check_low   <= {check_low[READ_LATENCY-1:0], !address[6]};
  end

  // Compare every macro against the background
  always_comb begin
    for (int m = 0; m < MACROS_PER_SLICE; m++) begin
      mismatch[m] = bist_rdata[m] != {64{check_value[READ_LATENCY]}}
                 && (!SMALL_MACROS[m] || check_low[READ_LATENCY]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check_valid[READ_LATENCY]) begin
        fail <= fail | mismatch;
      end
      if (sweep_start) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = state != IDLE;

endmodule
