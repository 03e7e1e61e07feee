// Register block

module voqs_register_block
  import voqs_pkg::*;
(
  // Fabric clock and resets
  input  logic                          fab_clk,
  input  logic                          fab_rst_pin_n,
  input  logic                          fab_rst_n,
  input  logic                          core_rst_n_fab,

  // AHB-Lite
  input  logic                          ahb_sel,
  input  logic [15:0]                   ahb_addr,
  input  logic                          ahb_write,
  input  logic [1:0]                    ahb_trans,
  input  logic [2:0]                    ahb_size,
  input  logic [31:0]                   ahb_wdata,
  input  logic                          ahb_ready,
  output logic                          ahb_readyout,
  output logic                          ahb_resp,
  output logic [31:0]                   ahb_rdata,

  // Core clock and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          fab_rst_n_core,

  // Test
  input  logic                          scan_en,

  // Core status and registers
  input  logic                          core_ready,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_pass,
  input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail,
  output logic [3:0]                    granularity,
  output logic                          bist_request,

  // Slice configuration bus
  output logic [SLICES-1:0]             cfg_valid,
  output logic                          cfg_write,
  output logic [6:0]                    cfg_port,
  output logic [31:0]                   cfg_wdata,
  input  logic [SLICES-1:0]             cfg_rvalid,
  input  logic [SLICES*32-1:0]          cfg_rdata
);

  logic [3:0]  status_fab;
  logic [15:0] revision;
  logic        slave_readyout;
  logic        slave_resp;

  logic        fab_request;
  logic        fab_write;
  logic [13:0] fab_address;
  logic [31:0] fab_wdata;
  logic        fab_response;
  logic        fab_error;
  logic [31:0] fab_rdata;

  logic        core_idle;
  logic        core_request;
  logic        core_write;
  logic [13:0] core_address;
  logic [31:0] core_wdata;
  logic        core_response;
  logic        core_error;
  logic [31:0] core_rdata;

  // Bring the status into the fabric clock
  // The bits are levels that change rarely, so each is synchronized alone.
  // The synchronizer has no reset: it only samples the core, which a fabric
  // reset leaves as it was, so it holds the core's status in the first
  // cycle that the slave serves after a fabric reset. The core reset clears
  // the bits at their source.
  voqs_sync #(
    .WIDTH (4),
    .RESET (1'b0)
  ) u_status_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     ({bist_pass, bist_done, bist_busy, core_ready}),
    .q     (status_fab)
  );

  voqs_revision u_revision (
    .revision (revision)
  );

  voqs_ahb_slave u_ahb_slave (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .core_rst_n      (core_rst_n_fab),
    .scan_en         (scan_en),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_write       (ahb_write),
    .ahb_trans       (ahb_trans),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (slave_readyout),
    .ahb_resp        (slave_resp),
    .ahb_rdata       (ahb_rdata),
    .status          ({status_fab[3:1], status_fab[0] && core_rst_n_fab}),
    .revision        (revision),
    .request         (fab_request),
    .request_write   (fab_write),
    .request_address (fab_address),
    .request_wdata   (fab_wdata),
    .response        (fab_response),
    .response_error  (fab_error),
    .response_rdata  (fab_rdata)
  );

  // Hold the bus ready while the fabric reset is asserted
  // The slave's registers are reset only from the synchronized reset, so the
  // pin itself ends the high level at its release, before the slave can take
  // an address phase. The response is cut while the synchronized reset is
  // asserted, because an ERROR started at its first edge would otherwise end
  // as half of the two-cycle response.
  assign ahb_readyout = slave_readyout || (!fab_rst_pin_n && !fab_rst_n);
  assign ahb_resp     = slave_resp && fab_rst_n;

  voqs_register_crossing u_crossing (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_request   (fab_request),
    .fab_write     (fab_write),
    .fab_address   (fab_address),
    .fab_wdata     (fab_wdata),
    .fab_response  (fab_response),
    .fab_error     (fab_error),
    .fab_rdata     (fab_rdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_rst_n_core (fab_rst_n_core),
    .scan_en       (scan_en),
    .core_idle     (core_idle),
    .core_request  (core_request),
    .core_write    (core_write),
    .core_address  (core_address),
    .core_wdata    (core_wdata),
    .core_response (core_response),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  // Core-side handler
  typedef enum logic [0:0] {
    HANDLER_IDLE,
    HANDLER_RATE
  } handler_t;

  handler_t                   handler;
  logic [2:0]                 rate_slice;
  logic [SLICES-1:0]          cfg_rvalid_q;
  logic [SLICES-1:0][31:0]    cfg_rdata_q;
  logic [15:0]                byte_address;
  logic [2:0]                 fail_slice;

  assign core_idle    = handler == HANDLER_IDLE;
  assign byte_address = {core_address, 2'b00};
  assign fail_slice   = 3'(core_address - ADDR_BIST_FAIL[15:2]);

  // Register the slices' answers where they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid_q <= '0;
    end else begin
      cfg_rvalid_q <= cfg_rvalid;
    end
  end

  // Gate each slice's answer register on its valid, which comes straight
  // from the slice because nothing earlier announces the answer
  for (genvar s = 0; s < SLICES; s++) begin : g_answer
    logic        answer_clk;
    logic [31:0] answer;

    voqs_clock_gate u_gate (
      .clk       (clk),
      .enable    (cfg_rvalid[s]),
      .scan_en   (scan_en),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      if (cfg_rvalid[s]) begin
        answer <= cfg_rdata[s*32 +: 32];
      end
    end

    assign cfg_rdata_q[s] = answer;
  end

  // Serve one access at a time
  // Every core register answers ERROR unless the slices are out of reset,
  // swept and not in memory BIST.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handler       <= HANDLER_IDLE;
      granularity   <= GRANULARITY_RESET;
      bist_request  <= 1'b0;
      cfg_valid     <= '0;
      core_response <= 1'b0;
      core_error    <= 1'b0;
      rate_slice    <= '0;
    end else begin
      bist_request  <= 1'b0;
      cfg_valid     <= '0;
      core_response <= 1'b0;
      case (handler)
        HANDLER_IDLE: begin
          if (core_request) begin
            core_error <= 1'b0;
            if (!core_ready) begin
              core_response <= 1'b1;
              core_error    <= 1'b1;
            end else if (byte_address[15:12] == ADDR_RATE[15:12]) begin
              handler                    <= HANDLER_RATE;
              rate_slice                 <= core_address[9:7];
              cfg_valid[core_address[9:7]] <= 1'b1;
            end else if (byte_address == ADDR_GRANULARITY) begin
              core_response <= 1'b1;
              if (core_write) begin
                granularity <= core_wdata[3:0];
              end
            end else if (byte_address == ADDR_BIST_CONTROL) begin
              core_response <= 1'b1;
              bist_request  <= core_write && core_wdata[0];
            end else if (byte_address >= ADDR_BIST_FAIL
                         && byte_address < ADDR_BIST_FAIL + 16'(4 * SLICES)) begin
              core_response <= 1'b1;
            end else begin
              core_response <= 1'b1;
              core_error    <= 1'b1;
            end
          end
        end

        default: begin
          if (cfg_rvalid_q[rate_slice]) begin
            handler       <= HANDLER_IDLE;
            core_response <= 1'b1;
          end
        end
      endcase
    end
  end

  // Load the read data on a clock gated by reset, a new access or a slice answer
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = !rst_n || (core_idle && core_request) || (!core_idle && cfg_rvalid_q[rate_slice]);

  voqs_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (handler == HANDLER_IDLE) begin
      if (core_request) begin
        if (core_ready && byte_address == ADDR_GRANULARITY) begin
          core_rdata <= {28'd0, granularity};
        end else if (core_ready && byte_address >= ADDR_BIST_FAIL
                     && byte_address < ADDR_BIST_FAIL + 16'(4 * SLICES)) begin
          core_rdata <= 32'(bist_fail[fail_slice*MACROS_PER_SLICE +: MACROS_PER_SLICE]);
        end else begin
          core_rdata <= '0;
        end
      end
    end else if (cfg_rvalid_q[rate_slice]) begin
      core_rdata <= cfg_rdata_q[rate_slice];
    end
  end

  // Hold the request fields on the slice bus
  logic request_load;
  logic request_clk;

  assign request_load = !rst_n || (core_idle && core_request);

  voqs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_port  <= '0;
      cfg_wdata <= '0;
    end else if (handler == HANDLER_IDLE && core_request) begin
      cfg_write <= core_write;
      cfg_port  <= core_address[6:0];
      cfg_wdata <= core_wdata;
    end
  end

endmodule
