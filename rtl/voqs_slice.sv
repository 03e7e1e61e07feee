// Scheduler slice

module voqs_slice
  import voqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    slice_id,

  input  logic [LANES-1:0]              grant_valid,
  input  logic [LANES*ITEM_BITS-1:0]    grant_data,
  output logic [2*PIPELINES-1:0]        grant_credit,

  input  logic [LANES-1:0]              backlog_valid,
  input  logic [LANES*ITEM_BITS-1:0]    backlog_data,
  output logic [2*PIPELINES-1:0]        backlog_credit,

  output logic [PIPELINES-1:0]          deq_valid,
  output logic [PIPELINES*COMMAND_BITS-1:0] deq_data,
  input  logic [PIPELINES-1:0]          deq_credit,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [6:0]                    cfg_port,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,
  input  logic [3:0]                    cfg_granularity,

  input  logic [TIME_BITS-1:0]          time_now,

  input  logic                          bist_req,
  input  logic                          bist_start,
  output logic                          slice_idle,
  output logic                          slice_ready,
  output logic                          bist_done,
  output logic [MACROS_PER_SLICE-1:0]   bist_fail,

  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  // Check the pipeline count
  generate
    if (PIPELINES != 2) begin : g_bad_pipelines
      $error("voqs_slice is built for two pipelines");
    end
  endgenerate

  // Local reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Input registers
  logic [2:0]                       slice_id_q;
  logic [LANES-1:0]                 grant_valid_q;
  logic [LANES-1:0][ITEM_BITS-1:0]  grant_data_q;
  logic [LANES-1:0]                 backlog_valid_q;
  logic [LANES-1:0][ITEM_BITS-1:0]  backlog_data_q;
  logic [PIPELINES-1:0]             deq_credit_q;
  logic                             cfg_valid_q;
  logic                             cfg_write_q;
  logic [6:0]                       cfg_port_q;
  logic [31:0]                      cfg_wdata_q;
  logic [3:0]                       granularity_q;
  logic [TIME_BITS-1:0]             time_now_q;
  logic                             bist_req_q;
  logic                             bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      grant_valid_q   <= '0;
      backlog_valid_q <= '0;
      deq_credit_q    <= '0;
      cfg_valid_q     <= 1'b0;
      bist_req_q      <= 1'b0;
      bist_start_q    <= 1'b0;
    end else begin
      grant_valid_q   <= grant_valid;
      backlog_valid_q <= backlog_valid;
      deq_credit_q    <= deq_credit;
      cfg_valid_q     <= cfg_valid;
      bist_req_q      <= bist_req;
      bist_start_q    <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q     <= slice_id;
    grant_data_q   <= grant_data;
    backlog_data_q <= backlog_data;
    cfg_write_q    <= cfg_write;
    cfg_port_q     <= cfg_port;
    cfg_wdata_q    <= cfg_wdata;
    granularity_q  <= cfg_granularity;
    time_now_q     <= time_now;
  end

  // Lane selection into the ingress FIFOs
  logic [PIPELINES-1:0][1:0]                grant_push_valid;
  logic [PIPELINES-1:0][1:0][ITEM_BITS-1:0] grant_push_data;
  logic [PIPELINES-1:0][1:0]                backlog_push_valid;
  logic [PIPELINES-1:0][1:0][ITEM_BITS-1:0] backlog_push_data;

  voqs_lane_select u_grant_select (
    .slice_id   (slice_id_q),
    .lane_valid (grant_valid_q),
    .lane_data  (grant_data_q),
    .push_valid (grant_push_valid),
    .push_data  (grant_push_data)
  );

  voqs_lane_select u_backlog_select (
    .slice_id   (slice_id_q),
    .lane_valid (backlog_valid_q),
    .lane_data  (backlog_data_q),
    .push_valid (backlog_push_valid),
    .push_data  (backlog_push_data)
  );

  // BIST engine
  logic                                 bist_en;
  logic                                 bist_ren;
  logic                                 bist_wen;
  logic [6:0]                           bist_addr;
  logic [63:0]                          bist_wdata;
  logic [PIPELINES-1:0][4:0][63:0]      bist_rdata;
  logic                                 bist_busy;
  logic                                 bist_done_int;
  logic [MACROS_PER_SLICE-1:0]          bist_fail_int;
  logic                                 sweep_start;

  voqs_memory_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .start       (bist_start_q),
    .bist_en     (bist_en),
    .bist_ren    (bist_ren),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata),
    .busy        (bist_busy),
    .done        (bist_done_int),
    .fail        (bist_fail_int),
    .sweep_start (sweep_start)
  );

  // Pipelines and their ingress FIFOs
  logic [PIPELINES-1:0][1:0]                grant_head_valid;
  logic [PIPELINES-1:0][1:0][ITEM_BITS-1:0] grant_head_data;
  logic [PIPELINES-1:0][1:0]                grant_take;
  logic [PIPELINES-1:0]                     grant_empty;
  logic [PIPELINES-1:0][1:0]                backlog_head_valid;
  logic [PIPELINES-1:0][1:0][ITEM_BITS-1:0] backlog_head_data;
  logic [PIPELINES-1:0][1:0]                backlog_take;
  logic [PIPELINES-1:0]                     backlog_empty;
  logic [PIPELINES-1:0]                     pipe_deq_valid;
  logic [PIPELINES-1:0][COMMAND_BITS-1:0]   pipe_deq_data;
  logic [PIPELINES-1:0]                     pipe_cfg_valid;
  logic [PIPELINES-1:0]                     pipe_cfg_rvalid;
  logic [PIPELINES-1:0][31:0]               pipe_cfg_rdata;
  logic [PIPELINES-1:0]                     pipe_idle;
  logic [PIPELINES-1:0]                     pipe_ready;

  generate
    for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
      assign pipe_cfg_valid[p] = cfg_valid_q && cfg_port_q[6] == 1'(p);

      voqs_ingress_fifo u_grant_fifo (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .push_valid (grant_push_valid[p]),
        .push_data  (grant_push_data[p]),
        .head_valid (grant_head_valid[p]),
        .head_data  (grant_head_data[p]),
        .take       (grant_take[p]),
        .empty      (grant_empty[p])
      );

      voqs_ingress_fifo u_backlog_fifo (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .push_valid (backlog_push_valid[p]),
        .push_data  (backlog_push_data[p]),
        .head_valid (backlog_head_valid[p]),
        .head_data  (backlog_head_data[p]),
        .take       (backlog_take[p]),
        .empty      (backlog_empty[p])
      );

      voqs_pipeline #(
        .PIPELINE (1'(p))
      ) u_pipeline (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .slice_id           (slice_id_q),
        .grant_head_valid   (grant_head_valid[p]),
        .grant_head_data    (grant_head_data[p]),
        .grant_take         (grant_take[p]),
        .backlog_head_valid (backlog_head_valid[p]),
        .backlog_head_data  (backlog_head_data[p]),
        .backlog_take       (backlog_take[p]),
        .deq_valid          (pipe_deq_valid[p]),
        .deq_data           (pipe_deq_data[p]),
        .deq_credit         (deq_credit_q[p]),
        .cfg_valid          (pipe_cfg_valid[p]),
        .cfg_write          (cfg_write_q),
        .cfg_port           (cfg_port_q[5:0]),
        .cfg_wdata          (cfg_wdata_q),
        .cfg_rvalid         (pipe_cfg_rvalid[p]),
        .cfg_rdata          (pipe_cfg_rdata[p]),
        .granularity        (granularity_q),
        .time_now           (time_now_q),
        .bist_req           (bist_req_q),
        .sweep_start        (sweep_start),
        .idle               (pipe_idle[p]),
        .ready              (pipe_ready[p]),
        .bist_en            (bist_en),
        .bist_ren           (bist_ren),
        .bist_wen           (bist_wen),
        .bist_addr          (bist_addr),
        .bist_wdata         (bist_wdata),
        .bist_rdata         (bist_rdata[p])
      );
    end
  endgenerate

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      grant_credit   <= '0;
      backlog_credit <= '0;
      deq_valid      <= '0;
      cfg_rvalid     <= 1'b0;
      slice_idle     <= 1'b0;
      slice_ready    <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail      <= '0;
    end else begin
      grant_credit   <= grant_take;
      backlog_credit <= backlog_take;
      deq_valid      <= pipe_deq_valid;
      cfg_rvalid     <= |pipe_cfg_rvalid;
      slice_idle     <= &pipe_idle
                     && &grant_empty
                     && &backlog_empty
                     && !(|grant_valid_q)
                     && !(|backlog_valid_q)
                     && !(|deq_valid)
                     && !cfg_valid_q;
      slice_ready    <= &pipe_ready && !bist_busy && !bist_start_q;
      bist_done      <= bist_done_int;
      bist_fail      <= bist_fail_int;
    end
  end

  always_ff @(posedge clk) begin
    deq_data  <= pipe_deq_data;
    cfg_rdata <= pipe_cfg_rvalid[1] ? pipe_cfg_rdata[1] : pipe_cfg_rdata[0];
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n_q === 1'b0) && scan_en !== 1'b1;

  // Check the steering rules of the top
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_q) begin
      for (int p = 0; p < PIPELINES; p++) begin
        assert ($countones(grant_valid_q & match_lanes(grant_data_q, slice_id_q, 1'(p))) <= 2)
          else $error("slice: more than two grants for one pipeline");
        assert ($countones(backlog_valid_q & match_lanes(backlog_data_q, slice_id_q, 1'(p))) <= 2)
          else $error("slice: more than two backlog updates for one pipeline");
      end
    end
  end
  // synopsys translate_on

  function automatic logic [LANES-1:0] match_lanes(input logic [LANES-1:0][ITEM_BITS-1:0] data,
                                                   input logic [2:0] id,
                                                   input logic pipeline);
    for (int k = 0; k < LANES; k++) begin
      match_lanes[k] = data[k][31:29] == id && data[k][28] == pipeline;
    end
  endfunction

endmodule
