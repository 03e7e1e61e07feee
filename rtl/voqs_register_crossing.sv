// Register access crossing

module voqs_register_crossing (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_request,
  input  logic        fab_write,
  input  logic [13:0] fab_address,
  input  logic [31:0] fab_wdata,
  output logic        fab_response,
  output logic        fab_error,
  output logic [31:0] fab_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n_core,
  input  logic        scan_en,
  input  logic        core_idle,
  output logic        core_request,
  output logic        core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_response,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  // Fabric side state
  logic        request_toggle;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_sync;
  logic        acknowledge_seen;

  // Core side state
  logic        acknowledge_toggle;
  logic        held_error;
  logic [31:0] held_rdata;
  logic        request_sync;
  logic        request_seen;
  logic        pending;

  // Hold the request and flip the toggle
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request_toggle <= 1'b0;
    end else if (fab_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // Gate the held fields on the request
  // The request is decoded from the bus pins, which is late for a gate, but
  // the fabric clock's period leaves ample room for it.
  logic request_clk;

  voqs_clock_gate u_request_gate (
    .clk       (fab_clk),
    .enable    (fab_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fab_request) begin
      held_write   <= fab_write;
      held_address <= fab_address;
      held_wdata   <= fab_wdata;
    end
  end

  // Synchronize the request into the core clock
  voqs_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (fab_rst_n_core),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Start a core access once the handler is free
  // The held fields are stable by then, because they were loaded with the
  // toggle and the toggle needs two core edges to arrive.
  assign core_request = request_sync != request_seen && !pending && core_idle;
  assign core_write   = held_write;
  assign core_address = held_address;
  assign core_wdata   = held_wdata;

  // Keep the toggles through a core reset
  // Only the fabric reset returns both toggles to 0, on both sides. A core
  // reset alone drops the access in progress and absorbs any request that
  // arrives meanwhile, so the fabric side sees neither a false acknowledge
  // nor, after the reset, a repeat of an access that it has already ended
  // with ERROR.
  always_ff @(posedge clk) begin
    if (!fab_rst_n_core) begin
      request_seen       <= 1'b0;
      pending            <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (!rst_n) begin
      request_seen <= request_sync;
      pending      <= 1'b0;
    end else begin
      if (core_request) begin
        request_seen <= request_sync;
        pending      <= 1'b1;
      end else if (core_response && pending) begin
        pending            <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Hold the answer for the fabric side
  logic answer_clk;

  voqs_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (core_response && pending),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (core_response && pending) begin
      held_error <= core_error;
      held_rdata <= core_rdata;
    end
  end

  // Synchronize the acknowledge into the fabric clock
  voqs_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign fab_response = acknowledge_sync != acknowledge_seen;
  assign fab_error    = held_error;
  assign fab_rdata    = held_rdata;

endmodule
