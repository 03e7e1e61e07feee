// VOQ transmit scheduler top

module voqs_top
  import voqs_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Credit grants
  input  logic [3:0]   grant_valid,
  input  logic [127:0] grant_data,
  output logic [3:0]   grant_ready,

  // Backlog updates
  input  logic [3:0]   backlog_valid,
  input  logic [127:0] backlog_data,
  output logic [3:0]   backlog_ready,

  // Dequeue commands
  output logic [3:0]   deq_valid,
  output logic [191:0] deq_data,
  input  logic [3:0]   deq_ready,

  // AHB-Lite
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic         ahb_write,
  input  logic [1:0]   ahb_trans,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FAIL_BITS = SLICES * MACROS_PER_SLICE;
  localparam int COLUMNS   = SLICES / 2;

  // Clocks and resets
  logic [3:0] group_clk;
  logic       core_clk;
  logic       fab_group_clk;
  logic       core_rst_n;
  logic       core_rst_n_fab;
  logic       fab_side_rst_n;
  logic       fab_rst_n_core;

  // Spine toward the slices
  logic [LANES-1:0]                grant_spine_valid;
  logic [LANES*ITEM_BITS-1:0]      grant_spine_data;
  logic [LANES-1:0]                backlog_spine_valid;
  logic [LANES*ITEM_BITS-1:0]      backlog_spine_data;
  logic [COLUMNS-1:0][LANES-1:0]           grant_column_valid;
  logic [COLUMNS-1:0][LANES*ITEM_BITS-1:0] grant_column_data;
  logic [COLUMNS-1:0][LANES-1:0]           backlog_column_valid;
  logic [COLUMNS-1:0][LANES*ITEM_BITS-1:0] backlog_column_data;
  logic [COLUMNS-1:0]                      column_rst_n;
  logic [COLUMNS-1:0][TIME_BITS-1:0]       column_time_now;
  logic [COLUMNS-1:0][3:0]                 column_granularity;
  logic [COLUMNS-1:0]                      column_bist_req;
  logic [COLUMNS-1:0]                      column_bist_start;
  logic [COLUMNS-1:0][1:0]                 column_cfg_valid;
  logic [COLUMNS-1:0]                      column_cfg_write;
  logic [COLUMNS-1:0][6:0]                 column_cfg_port;
  logic [COLUMNS-1:0][31:0]                column_cfg_wdata;
  logic [SLICES*LANES-1:0]         grant_credit;
  logic [SLICES*LANES-1:0]         backlog_credit;
  logic [SLICES*PIPELINES-1:0]     slice_deq_valid;
  logic [SLICES*PIPELINES*COMMAND_BITS-1:0] slice_deq_data;
  logic [SLICES*PIPELINES-1:0]     slice_deq_credit;
  logic [TIME_BITS-1:0]            time_now;

  // Configuration and BIST
  logic [SLICES-1:0]               cfg_valid;
  logic                            cfg_write;
  logic [6:0]                      cfg_port;
  logic [31:0]                     cfg_wdata;
  logic [SLICES-1:0]               cfg_rvalid;
  logic [SLICES*32-1:0]            cfg_rdata;
  logic [3:0]                      granularity;
  logic                            bist_request;
  logic                            bist_req;
  logic                            bist_start;
  logic                            core_ready;
  logic                            bist_busy;
  logic                            bist_done;
  logic                            bist_pass;
  logic [FAIL_BITS-1:0]            bist_fail;
  logic [SLICES-1:0]               slice_idle;
  logic [SLICES-1:0]               slice_ready;
  logic [SLICES-1:0]               slice_bist_done;
  logic [FAIL_BITS-1:0]            slice_bist_fail;
  logic                            grant_idle;
  logic                            backlog_idle;
  logic                            merge_empty;

  // Leave the scan outputs to chain stitching
  logic [2*SLICES-1:0] unused_slice_scan_out;

  assign scan_out = '0;

  // Clocks and test control
  voqs_test_controller u_test_controller (
    .clk             (clk),
    .fab_clk         (fab_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .group_clk       (group_clk),
    .fab_group_clk   (fab_group_clk),
    .rst_n           (core_rst_n),
    .bist_request    (bist_request),
    .ingress_idle    (grant_idle && backlog_idle),
    .merge_empty     (merge_empty),
    .slice_idle      (slice_idle),
    .slice_ready     (slice_ready),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_req        (bist_req),
    .bist_start      (bist_start),
    .core_ready      (core_ready),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail)
  );

  // Run the top's own registers in group 0
  assign core_clk = group_clk[0];

  // Synchronize each reset into both clocks
  voqs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  voqs_reset_sync u_core_reset_fab_sync (
    .clk       (fab_group_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_fab)
  );

  voqs_reset_sync u_fab_reset_sync (
    .clk       (fab_group_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_side_rst_n)
  );

  voqs_reset_sync u_fab_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_n_core)
  );

  // Grants enter on the west edge
  voqs_grant_ingress u_grant_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (core_ready),
    .in_valid      (grant_valid),
    .in_data       (grant_data),
    .in_ready      (grant_ready),
    .spine_valid   (grant_spine_valid),
    .spine_data    (grant_spine_data),
    .credit_return (grant_credit),
    .idle          (grant_idle)
  );

  // Backlog updates enter on the east edge
  voqs_grant_ingress u_backlog_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (core_ready),
    .in_valid      (backlog_valid),
    .in_data       (backlog_data),
    .in_ready      (backlog_ready),
    .spine_valid   (backlog_spine_valid),
    .spine_data    (backlog_spine_data),
    .credit_return (backlog_credit),
    .idle          (backlog_idle)
  );

  // Merge the dequeue commands on the east edge
  voqs_dequeue_merge u_dequeue_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slice_deq_valid  (slice_deq_valid),
    .slice_deq_data   (slice_deq_data),
    .slice_deq_credit (slice_deq_credit),
    .deq_valid        (deq_valid),
    .deq_data         (deq_data),
    .deq_ready        (deq_ready),
    .empty            (merge_empty)
  );

  voqs_time_base u_time_base (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .time_now (time_now)
  );

  voqs_register_block u_register_block (
    .fab_clk        (fab_group_clk),
    .fab_rst_pin_n  (fab_rst_n),
    .fab_rst_n      (fab_side_rst_n),
    .core_rst_n_fab (core_rst_n_fab),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_write      (ahb_write),
    .ahb_trans      (ahb_trans),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fab_rst_n_core (fab_rst_n_core),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail),
    .granularity    (granularity),
    .bist_request   (bist_request),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_port       (cfg_port),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // Stage the spine at each column
  // The lanes run from the grant edge on the west and the backlog edge on
  // the east to the far column, and the reset, time base, configuration and
  // BIST controls from the middle of the spine to both ends, which takes
  // more than the share of the cycle outside a slice. A register stage at
  // each column splits that run.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    voqs_spine_stage u_grant_stage (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (grant_spine_valid),
      .in_data   (grant_spine_data),
      .out_valid (grant_column_valid[c]),
      .out_data  (grant_column_data[c])
    );

    voqs_spine_stage u_backlog_stage (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (backlog_spine_valid),
      .in_data   (backlog_spine_data),
      .out_valid (backlog_column_valid[c]),
      .out_data  (backlog_column_data[c])
    );

    voqs_control_stage u_control_stage (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .time_now        (time_now),
      .granularity     (granularity),
      .bist_req        (bist_req),
      .bist_start      (bist_start),
      .out_rst_n       (column_rst_n[c]),
      .out_time_now    (column_time_now[c]),
      .out_granularity (column_granularity[c]),
      .out_bist_req    (column_bist_req[c]),
      .out_bist_start  (column_bist_start[c])
    );

    voqs_config_stage u_config_stage (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  ({cfg_valid[c + COLUMNS], cfg_valid[c]}),
      .in_write  (cfg_write),
      .in_port   (cfg_port),
      .in_wdata  (cfg_wdata),
      .out_valid (column_cfg_valid[c]),
      .out_write (column_cfg_write[c]),
      .out_port  (column_cfg_port[c]),
      .out_wdata (column_cfg_wdata[c])
    );
  end

  // Slices, two rows of four about the spine
  // Slices s and s+4 share a column and its shift clock group.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    voqs_slice u_slice (
      .clk             (group_clk[s % 4]),
      .rst_n           (column_rst_n[s % COLUMNS]),
      .slice_id        (3'(s)),
      .grant_valid     (grant_column_valid[s % COLUMNS]),
      .grant_data      (grant_column_data[s % COLUMNS]),
      .grant_credit    (grant_credit[s*LANES +: LANES]),
      .backlog_valid   (backlog_column_valid[s % COLUMNS]),
      .backlog_data    (backlog_column_data[s % COLUMNS]),
      .backlog_credit  (backlog_credit[s*LANES +: LANES]),
      .deq_valid       (slice_deq_valid[s*PIPELINES +: PIPELINES]),
      .deq_data        (slice_deq_data[s*PIPELINES*COMMAND_BITS +: PIPELINES*COMMAND_BITS]),
      .deq_credit      (slice_deq_credit[s*PIPELINES +: PIPELINES]),
      .cfg_valid       (column_cfg_valid[s % COLUMNS][s / COLUMNS]),
      .cfg_write       (column_cfg_write[s % COLUMNS]),
      .cfg_port        (column_cfg_port[s % COLUMNS]),
      .cfg_wdata       (column_cfg_wdata[s % COLUMNS]),
      .cfg_rvalid      (cfg_rvalid[s]),
      .cfg_rdata       (cfg_rdata[s*32 +: 32]),
      .cfg_granularity (column_granularity[s % COLUMNS]),
      .time_now        (column_time_now[s % COLUMNS]),
      .bist_req        (column_bist_req[s % COLUMNS]),
      .bist_start      (column_bist_start[s % COLUMNS]),
      .slice_idle      (slice_idle[s]),
      .slice_ready     (slice_ready[s]),
      .bist_done       (slice_bist_done[s]),
      .bist_fail       (slice_bist_fail[s*MACROS_PER_SLICE +: MACROS_PER_SLICE]),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*s +: 2]),
      .scan_out        (unused_slice_scan_out[2*s +: 2])
    );
  end

endmodule
