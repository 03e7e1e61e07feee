// Test controller

module voqs_test_controller
  import voqs_pkg::*;
(
  // Clocks
  input  logic                               clk,
  input  logic                               fab_clk,
  input  logic                               scan_clk,
  input  logic                               test_mode,
  input  logic                               scan_en,
  output logic [LANES-1:0]                   group_clk,
  output logic                               fab_group_clk,

  // Memory BIST, on group 0's clock
  input  logic                               rst_n,
  input  logic                               bist_request,
  input  logic                               ingress_idle,
  input  logic                               merge_empty,
  input  logic [SLICES-1:0]                  slice_idle,
  input  logic [SLICES-1:0]                  slice_ready,
  input  logic [SLICES-1:0]                  slice_bist_done,
  input  logic [SLICES*MACROS_PER_SLICE-1:0] slice_bist_fail,
  output logic                               bist_req,
  output logic                               bist_start,
  output logic                               core_ready,
  output logic                               bist_busy,
  output logic                               bist_done,
  output logic                               bist_pass,
  output logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail
);

  // Shift clock phases, one a group
  localparam int GROUPS = SLICES / 2;

  logic [GROUPS-1:0] shift_clk;
  logic              shift;

  assign shift        = test_mode && scan_en;
  assign shift_clk[0] = scan_clk;

  // Delay each group by a quarter of the shift period
  // The chains are cascaded, so the taps sit at 0, 19, 38 and 56 buffers.
  voqs_delay_chain #(
    .STAGES (19)
  ) u_delay_1 (
    .clk_in  (shift_clk[0]),
    .clk_out (shift_clk[1])
  );

  voqs_delay_chain #(
    .STAGES (19)
  ) u_delay_2 (
    .clk_in  (shift_clk[1]),
    .clk_out (shift_clk[2])
  );

  voqs_delay_chain #(
    .STAGES (18)
  ) u_delay_3 (
    .clk_in  (shift_clk[2]),
    .clk_out (shift_clk[3])
  );

  // Select the group clocks
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    voqs_clock_mux u_mux (
      .clk0    (clk),
      .clk1    (shift_clk[g]),
      .select  (shift),
      .clk_out (group_clk[g])
    );
  end

  // Put the fabric clock into group 0 during shift
  voqs_clock_mux u_fab_mux (
    .clk0    (fab_clk),
    .clk1    (shift_clk[0]),
    .select  (shift),
    .clk_out (fab_group_clk)
  );

  // Register the slices' status where it arrives
  logic [SLICES-1:0] slice_idle_q;
  logic [SLICES-1:0] slice_ready_q;
  logic [SLICES-1:0] slice_bist_done_q;

  always_ff @(posedge group_clk[0]) begin
    if (!rst_n) begin
      slice_idle_q      <= '0;
      slice_ready_q     <= '0;
      slice_bist_done_q <= '0;
      bist_fail         <= '0;
    end else begin
      slice_idle_q      <= slice_idle;
      slice_ready_q     <= slice_ready;
      slice_bist_done_q <= slice_bist_done;
      bist_fail         <= slice_bist_fail;
    end
  end

  // Sequence memory BIST
  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_SWEEP
  } bist_state_t;

  bist_state_t bist_state;
  logic [2:0]  settle;
  logic        drained;

  // Require eight quiet cycles in a row
  // A command can still be on its way from a slice's output register when
  // that slice first reports idle, and it reaches the merge within this time.
  assign drained = ingress_idle && merge_empty && slice_idle_q == '1;

  always_ff @(posedge group_clk[0]) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      settle     <= '0;
      bist_req   <= 1'b0;
      bist_start <= 1'b0;
      bist_done  <= 1'b0;
      bist_pass  <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          settle <= '0;
          if (bist_request) begin
            bist_state <= BIST_DRAIN;
            bist_req   <= 1'b1;
            bist_done  <= 1'b0;
            bist_pass  <= 1'b0;
          end
        end

        BIST_DRAIN: begin
          if (!drained) begin
            settle <= '0;
          end else if (settle != 3'd7) begin
            settle <= settle + 3'd1;
          end else begin
            bist_state <= BIST_RUN;
            bist_start <= 1'b1;
            settle     <= '0;
          end
        end

        // Wait out the done flags of the previous run before reading them
        BIST_RUN: begin
          if (settle != 3'd7) begin
            settle <= settle + 3'd1;
          end else if (slice_bist_done_q == '1) begin
            bist_state <= BIST_SWEEP;
            bist_req   <= 1'b0;
            bist_pass  <= bist_fail == '0;
          end
        end

        default: begin
          if (slice_ready_q == '1) begin
            bist_state <= BIST_IDLE;
            bist_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Register the busy flag
  // It crosses to the fabric clock, so it must come from one flop and not
  // from a decode of the state.
  always_ff @(posedge group_clk[0]) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
    end else begin
      bist_busy <= bist_state != BIST_IDLE;
    end
  end

  // Open the ports once every slice is ready and no BIST is running
  always_ff @(posedge group_clk[0]) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= slice_ready_q == '1 && bist_state == BIST_IDLE && !bist_request;
    end
  end

endmodule
