// Scheduler top-level testbench

`timescale 1ns/1ps

module voqs_top_tb;

  import voqs_model_pkg::*;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_GRANULARITY = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0010;
  localparam logic [15:0] ADDR_REVISION    = 16'h0030;
  localparam logic [15:0] ADDR_RATE        = 16'h1000;
  localparam logic [31:0] ID_VALUE         = 32'h564F5153;
  localparam logic [31:0] REVISION_VALUE   = 32'h0000_0200;

  localparam real RESET_MIN_NS = 10.0;
  localparam int  SWEEP_CYCLES = 128;
  localparam int  READY_LIMIT = 160;
  localparam int  WAIT_LIMIT = 64;
  localparam int  BIST_LIMIT = 2000;
  localparam int  BIST_CYCLES = 1428;
  localparam int  LATENCY_LIMIT = 18;
  localparam int  THROUGHPUT_LIMIT = 3800;

  // Inputs change at their external delays after the edge. A clock that
  // reaches its flops through a mux or a buffer then never sees an input
  // change at its own edge, in RTL or in a netlist.
  localparam real GRANT_INPUT_NS     = 0.465;
  localparam real BACKLOG_INPUT_NS   = 0.38;
  localparam real DEQ_READY_INPUT_NS = 0.38;
  localparam real AHB_INPUT_NS       = 1.0;

  // Clocks
  real  period_ns      = 0.851;
  real  fab_period_ns  = 2.5;
  real  scan_period_ns = 5.0;
  bit   clk_on  = 1;
  bit   fab_on  = 1;
  bit   scan_on = 0;
  logic clk      = 0;
  logic fab_clk  = 0;
  logic scan_clk = 0;

  // Ports of the design
  logic         rst_n;
  logic         fab_rst_n;
  logic [3:0]   grant_valid;
  logic [127:0] grant_data;
  logic [3:0]   grant_ready;
  logic [3:0]   backlog_valid;
  logic [127:0] backlog_data;
  logic [3:0]   backlog_ready;
  logic [3:0]   deq_valid;
  logic [191:0] deq_data;
  logic [3:0]   deq_ready;
  logic         ahb_sel;
  logic [15:0]  ahb_addr;
  logic         ahb_write;
  logic [1:0]   ahb_trans;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  voqs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_ready   (grant_ready),
    .backlog_valid (backlog_valid),
    .backlog_data  (backlog_data),
    .backlog_ready (backlog_ready),
    .deq_valid     (deq_valid),
    .deq_data      (deq_data),
    .deq_ready     (deq_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_write     (ahb_write),
    .ahb_trans     (ahb_trans),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bus has one slave, so its ready returns as the bus ready
  assign ahb_ready = ahb_readyout;

  voqs_model model;
  string     test_name;
  int        seed;
  longint    cycle = 0;
  longint    watchdog_cycles;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk)
        clk = !clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(fab_period_ns / 2.0);
      if (fab_on || fab_clk)
        fab_clk = !fab_clk;
    end
  end

  initial begin
    forever begin
      #(scan_period_ns / 2.0);
      if (scan_on || scan_clk)
        scan_clk = !scan_clk;
    end
  end

  // ---------------------------------------------------------------
  // Lane stimulus and monitors
  // ---------------------------------------------------------------

  logic [31:0] grant_pending [4][$];
  logic [31:0] backlog_pending [4][$];
  longint      grant_taken [4];
  longint      backlog_taken [4];
  bit          busy [QUEUES];
  int          busy_count;
  logic [3:0]  deq_ready_mask = 4'hF;
  int          deq_ready_percent = 100;

  // Reset tracking, in clk edges since the pin fell or rose
  int          reset_edges = 0;
  longint      release_cycle = -1;
  bit          reset_seen = 0;
  bit          reset_acted = 0;
  int          discard_edges = 3;

  // Measurement
  longint      window_start;
  longint      window_end;
  longint      window_commands;
  longint      slice_commands [8];
  longint      total_commands = 0;
  longint      last_command_cycle = 0;

  // Latency watch
  int          watch_queue = -1;
  longint      watch_accept;
  longint      watch_seen;
  int          watch_stamp;

  // Hold check of the dequeue lanes
  logic [3:0]   deq_stalled;
  logic [191:0] deq_stalled_data;

  // Closed loop: a new grant and update for every command
  bit          refill_on = 0;
  longint      refill_credit = 256;

  // Late-command bound for the directed runs, 0 when off
  longint      late_bound = 0;
  longint      late_failures;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_end;
  endfunction

  // Commands wait here for a while and are then checked in decision order,
  // because the four dequeue lanes keep no order among themselves
  typedef struct {
    logic [47:0] command;
    longint      arrival;
    longint      decided;
  } held_t;

  held_t  held[$];
  int     hold_cycles = 32;

  function automatic void hold_command(logic [47:0] command);
    held_t entry;
    int    position;
    entry.command = command;
    entry.arrival = cycle;
    entry.decided = model.unwrap(command_stamp(command), cycle);
    position = held.size();
    while (position > 0 && held[position-1].decided > entry.decided)
      position--;
    held.insert(position, entry);
  endfunction

  function automatic void release_commands(bit all);
    while (held.size() != 0 && (all || held[0].arrival + hold_cycles <= cycle)) begin
      check_late(held[0].command, held[0].arrival);
      model.command(held[0].command, held[0].arrival);
      void'(held.pop_front());
    end
  endfunction

  realtime rst_fall_time;
  realtime clk_edge_time = 0;
  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge clk) begin
    logic [31:0] item;
    logic [47:0] command;
    int          queue;
    bit          discard;

    cycle = cycle + 1;

    // Track the core reset pin. A fall just before an edge may miss the first
    // synchronizer flop, which moves everything one cycle later. So may a
    // fall at the edge itself, which this block can meet before the fall's
    // time is recorded.
    if (!rst_n) begin
      reset_edges++;
      reset_seen = 1;
      if (reset_edges == 1)
        discard_edges = ($realtime - rst_fall_time < 0.02 || rst_fall_time <= clk_edge_time) ? 4 : 3;
    end
    else
      reset_edges = 0;
    clk_edge_time = $realtime;
    discard = !rst_n && reset_edges <= discard_edges;

    // Ready and valid outputs stay low in reset and through the sweep
    if (reset_seen && !rst_n && reset_edges > discard_edges &&
        (grant_ready !== 4'h0 || backlog_ready !== 4'h0 || deq_valid !== 4'h0))
      fail($sformatf("cycle %0d: in core reset grant_ready %b backlog_ready %b deq_valid %b", cycle, grant_ready,
                     backlog_ready, deq_valid));
    if (rst_n && release_cycle >= 0 && cycle - release_cycle <= SWEEP_CYCLES &&
        (grant_ready !== 4'h0 || backlog_ready !== 4'h0))
      fail($sformatf("cycle %0d: ready high %0d cycles after core reset release, inside the sweep", cycle,
                     cycle - release_cycle));

    // Accepted grants
    for (int k = 0; k < 4; k++)
      if (grant_valid[k] && grant_ready[k] === 1'b1) begin
        item = grant_data[32*k +: 32];
        grant_taken[k]++;
        if (grant_pending[k].size() != 0)
          void'(grant_pending[k].pop_front());
        if (!discard && rst_n) begin
          model.grant(int'(item[31:19]), longint'(item[18:0]), cycle);
          if (int'(item[31:19]) == watch_queue)
            watch_accept = cycle;
        end
      end

    // Accepted backlog updates
    for (int k = 0; k < 4; k++)
      if (backlog_valid[k] && backlog_ready[k] === 1'b1) begin
        item = backlog_data[32*k +: 32];
        backlog_taken[k]++;
        if (backlog_pending[k].size() != 0)
          void'(backlog_pending[k].pop_front());
        if (!discard && rst_n)
          model.update(int'(item[31:19]), cycle);
      end

    // Dequeue commands
    for (int k = 0; k < 4; k++) begin
      command = deq_data[48*k +: 48];
      if (deq_valid[k] === 1'b1 && int'(command[47:35]) == watch_queue && watch_seen < 0) begin
        watch_seen = cycle;
        watch_stamp = command_stamp(command);
      end
      if (deq_stalled[k] && (deq_valid[k] !== 1'b1 || command !== deq_stalled_data[48*k +: 48]) && rst_n &&
          reset_edges == 0)
        fail($sformatf("cycle %0d: dequeue lane %0d dropped or changed a command before it was taken", cycle, k));
      deq_stalled[k] = deq_valid[k] === 1'b1 && deq_ready[k] !== 1'b1;
      deq_stalled_data[48*k +: 48] = command;
      // Commands before the first reset has acted come from power-up contents
      if (reset_acted && deq_valid[k] === 1'b1 && deq_ready[k] === 1'b1) begin
        queue = int'(command[47:35]);
        hold_command(command);
        if (busy[queue]) begin
          busy[queue] = 0;
          busy_count--;
        end
        total_commands++;
        last_command_cycle = cycle;
        if (refill_on) begin
          offer_grant(queue, refill_credit);
          offer_update(queue);
        end
        if (in_window()) begin
          window_commands++;
          slice_commands[queue >> 10]++;
        end
      end
    end
    release_commands(0);

    // Clear the model once the reset has reached every register
    if (!rst_n && reset_edges == discard_edges + 1) begin
      reset_acted = 1;
      release_commands(1);
      model.clear(cycle);
      clear_traffic();
    end

    // Drive the next transfers
    for (int k = 0; k < 4; k++) begin
      grant_valid_next[k] = grant_pending[k].size() != 0;
      grant_data_next[32*k +: 32] = grant_pending[k].size() != 0 ? grant_pending[k][0] : 32'h0;
      backlog_valid_next[k] = backlog_pending[k].size() != 0;
      backlog_data_next[32*k +: 32] = backlog_pending[k].size() != 0 ? backlog_pending[k][0] : 32'h0;
      deq_ready_next[k] = deq_ready_mask[k] && ($urandom_range(99) < deq_ready_percent);
    end

    // Watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
  end

  // Apply the inputs at their delays after the edge
  logic [3:0]   grant_valid_next;
  logic [127:0] grant_data_next;
  logic [3:0]   backlog_valid_next;
  logic [127:0] backlog_data_next;
  logic [3:0]   deq_ready_next;

  always @(posedge clk) begin
    #(GRANT_INPUT_NS);
    grant_valid = grant_valid_next;
    grant_data = grant_data_next;
  end

  always @(posedge clk) begin
    #(BACKLOG_INPUT_NS);
    backlog_valid = backlog_valid_next;
    backlog_data = backlog_data_next;
    deq_ready = deq_ready_next;
  end

  logic         ahb_sel_next = 0;
  logic [15:0]  ahb_addr_next = 0;
  logic         ahb_write_next = 0;
  logic [1:0]   ahb_trans_next = 0;
  logic [2:0]   ahb_size_next = 3'd2;
  logic [31:0]  ahb_wdata_next = 0;

  always @(posedge fab_clk) begin
    #(AHB_INPUT_NS);
    ahb_sel = ahb_sel_next;
    ahb_addr = ahb_addr_next;
    ahb_write = ahb_write_next;
    ahb_trans = ahb_trans_next;
    ahb_size = ahb_size_next;
    ahb_wdata = ahb_wdata_next;
  end

  // Print the bus with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge fab_clk)
    if (trace)
      $display("[%0d] ahb sel %b trans %b addr %04h write %b size %0d wdata %08h | readyout %b resp %b rdata %08h",
               cycle, ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size, ahb_wdata, ahb_readyout, ahb_resp,
               ahb_rdata);

  // AHB slave in and out of fabric reset
  // From the synchronized reset on, ahb_readyout is high and ahb_resp low
  // until the pin rises. From the rise, both stay low until the slave can
  // take an address phase, so none is sampled and lost, and ahb_readyout is
  // high by the fourth edge. A pin edge within 20 ps of a fab_clk edge may
  // miss the first synchronizer flop, which moves each bound one edge later,
  // and so may a fall at the edge itself, met here before its time is
  // recorded.
  longint  fab_edges = 0;
  int      fab_reset_edges = 0;
  int      fab_discard_edges = 3;
  int      fab_release_edges = -1;
  int      fab_ready_latest = 4;
  realtime fab_fall_time = 0;
  realtime fab_rise_time = 0;
  realtime fab_edge_time = 0;

  always @(negedge fab_rst_n) begin
    fab_fall_time = $realtime;
    fab_release_edges = -1;
  end

  always @(posedge fab_rst_n) begin
    fab_rise_time = $realtime;
    fab_release_edges = 0;
  end

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
    if (!fab_rst_n) begin
      fab_reset_edges++;
      if (fab_reset_edges == 1)
        fab_discard_edges = ($realtime - fab_fall_time < 0.02 || fab_fall_time <= fab_edge_time) ? 4 : 3;
      if (fab_reset_edges >= fab_discard_edges && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail($sformatf("fab_clk edge %0d after fab_rst_n fell: ahb_readyout %b ahb_resp %b, expected 1 and 0",
                       fab_reset_edges, ahb_readyout, ahb_resp));
    end
    else begin
      fab_reset_edges = 0;
      if (fab_release_edges >= 0) begin
        fab_release_edges++;
        if (fab_release_edges == 1)
          fab_ready_latest = ($realtime - fab_rise_time < 0.02) ? 5 : 4;
        if (ahb_readyout === 1'b1) begin
          if (fab_release_edges <= fab_ready_latest - 2)
            fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_readyout high before the slave can %s",
                           fab_release_edges, "take an address phase"));
          fab_release_edges = -1;
        end
        else if (ahb_resp !== 1'b0) begin
          fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_resp %b with ahb_readyout low",
                         fab_release_edges, ahb_resp));
          fab_release_edges = -1;
        end
        else if (fab_release_edges >= fab_ready_latest) begin
          fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_readyout still %b", fab_release_edges,
                         ahb_readyout));
          fab_release_edges = -1;
        end
      end
    end
    fab_edge_time = $realtime;
  end

  // Check the same levels between the edges
  always @(negedge fab_clk) begin
    if (!fab_rst_n && fab_reset_edges >= fab_discard_edges - 1 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("mid-cycle %0d after fab_rst_n fell: ahb_readyout %b ahb_resp %b, expected 1 and 0",
                     fab_reset_edges, ahb_readyout, ahb_resp));
    if (fab_rst_n && fab_release_edges >= 0 && fab_release_edges <= 1 && {ahb_readyout, ahb_resp} !== 2'b00)
      fail($sformatf("mid-cycle %0d after fab_rst_n rose: ahb_readyout %b ahb_resp %b, expected 0 and 0",
                     fab_release_edges, ahb_readyout, ahb_resp));
  end

  // AHB bus monitor
  // Every address phase that the slave samples and whose data phase ends
  // with fab_rst_n high throughout must get the answer of the access rules.
  // A data phase that meets a fabric reset is dropped, since the masters are
  // in reset with the slave, and is held only to the two-cycle ERROR. A
  // dropped write to a tracked register may or may not have taken effect,
  // so its value joins the ones that the next read may return.
  bit          bus_check = 0;
  bit          bus_open = 0;
  bit          bus_dropped = 0;
  bit          bus_fell = 0;
  logic [15:0] bus_addr = 0;
  bit          bus_write = 0;
  logic [2:0]  bus_size = 0;
  logic        bus_ready_last = 1'b1;
  logic        bus_resp_last = 1'b0;
  longint      bus_checked = 0;
  longint      bus_dropped_count = 0;

  // Values that the tracked core registers may hold, empty when untracked
  logic [31:0] granularity_values[$];
  int          rate_port = -1;
  logic [31:0] rate_values[$];
  int          dropped_writes_read = 0;
  int          dropped_writes_taken = 0;

  // The first address phase after each rise of fab_rst_n
  bit          bus_wait_first = 0;
  bit          bus_open_first = 0;
  bit          bus_first_done = 0;
  logic [16:0] bus_first_access = 0;

  // The access that a run places at one edge
  longint      bus_target_edge = -1;
  logic [15:0] bus_target_addr = 0;
  bit          bus_target_write = 0;
  logic [31:0] bus_target_wdata = 0;
  bit          bus_target_seen = 0;

  function automatic string value_list(logic [31:0] values[$]);
    string text = "";
    foreach (values[i])
      text = {text, i == 0 ? "" : " or ", $sformatf("0x%08h", values[i])};
    return text;
  endfunction

  // Answer of one tracked register, either of its possible values when read
  function automatic void check_tracked(string access, bit write, logic resp, logic [31:0] data,
                                        ref logic [31:0] values[$]);
    bit known = 0;
    if (resp !== 1'b0) begin
      fail($sformatf("%s: ERROR", access));
      return;
    end
    if (!write) begin
      foreach (values[i])
        if (values[i] === data)
          known = 1;
      if (!known)
        fail($sformatf("%s: 0x%08h, expected %s", access, data, value_list(values)));
      else if (values.size() > 1) begin
        dropped_writes_read++;
        if (data !== values[0])
          dropped_writes_taken++;
      end
    end
    values.delete();
    values.push_back(data);
  endfunction

  function automatic void check_bus_answer(logic [15:0] addr, bit write, logic [2:0] size, logic resp,
                                           logic [31:0] rdata, logic [31:0] wdata);
    string access;
    bit    legal;
    bit    local_register;
    access = $sformatf("AHB %s 0x%04h size %0d", write ? "write" : "read", addr, size);
    legal = size == 3'd2 && addr[1:0] == 2'b00 && (addr[15:12] == 4'h1 || addr <= ADDR_REVISION);
    local_register = addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_REVISION;
    if (!legal) begin
      if (resp !== 1'b1)
        fail($sformatf("%s: ended OKAY, the access rules give ERROR", access));
    end
    else if (local_register) begin
      if (resp !== 1'b0)
        fail($sformatf("%s: ERROR", access));
      else if (!write && addr == ADDR_ID && rdata !== ID_VALUE)
        fail($sformatf("%s: 0x%08h, expected 0x%08h", access, rdata, ID_VALUE));
      else if (!write && addr == ADDR_REVISION && rdata !== REVISION_VALUE)
        fail($sformatf("%s: 0x%08h, expected 0x%08h", access, rdata, REVISION_VALUE));
    end
    else if (addr == ADDR_GRANULARITY && granularity_values.size() != 0)
      check_tracked(access, write, resp, write ? {28'd0, wdata[3:0]} : rdata, granularity_values);
    else if (rate_port >= 0 && addr == ADDR_RATE + 16'(4 * rate_port))
      check_tracked(access, write, resp, write ? {wdata[31], 7'd0, wdata[23:0]} : rdata, rate_values);
  endfunction

  // A dropped write to a tracked register
  function automatic void note_dropped(logic [15:0] addr, bit write, logic [2:0] size, logic [31:0] wdata);
    if (!write || size != 3'd2)
      return;
    if (addr == ADDR_GRANULARITY && granularity_values.size() != 0)
      granularity_values.push_back({28'd0, wdata[3:0]});
    else if (rate_port >= 0 && addr == ADDR_RATE + 16'(4 * rate_port))
      rate_values.push_back({wdata[31], 7'd0, wdata[23:0]});
  endfunction

  always @(negedge fab_rst_n)
    bus_fell = 1;

  always @(posedge fab_rst_n)
    bus_wait_first = 1;

  always @(posedge fab_clk) begin
    bit     in_reset;
    longint edge_number;
    edge_number = fab_edges + 1;
    in_reset = fab_rst_n !== 1'b1 || bus_fell;
    bus_fell = 0;
    if (bus_check) begin
      // Keep the two-cycle shape of ERROR
      if ($isunknown({ahb_readyout, ahb_resp}))
        fail($sformatf("fab_clk edge %0d: ahb_readyout %b ahb_resp %b", edge_number, ahb_readyout, ahb_resp));
      else if (ahb_readyout && ahb_resp && !(bus_ready_last === 1'b0 && bus_resp_last === 1'b1))
        fail($sformatf("fab_clk edge %0d: ahb_readyout and ahb_resp high without the ERROR's first cycle",
                       edge_number));
      else if (bus_ready_last === 1'b0 && bus_resp_last === 1'b1 && !in_reset && !(ahb_readyout && ahb_resp))
        fail($sformatf("fab_clk edge %0d: ERROR's first cycle followed by ahb_readyout %b ahb_resp %b",
                       edge_number, ahb_readyout, ahb_resp));

      // End the open data phase
      if (bus_open && in_reset)
        bus_dropped = 1;
      if (bus_open && ahb_readyout === 1'b1) begin
        bus_open = 0;
        if (bus_dropped) begin
          note_dropped(bus_addr, bus_write, bus_size, ahb_wdata);
          bus_dropped_count++;
        end
        else begin
          check_bus_answer(bus_addr, bus_write, bus_size, ahb_resp, ahb_rdata, ahb_wdata);
          bus_checked++;
          if (bus_open_first)
            bus_first_done = 1;
        end
        bus_open_first = 0;
      end

      // Take the address phase
      if (ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_ready === 1'b1) begin
        bus_open = 1;
        bus_dropped = in_reset;
        bus_addr = ahb_addr;
        bus_write = ahb_write;
        bus_size = ahb_size;
        bus_open_first = bus_wait_first && !in_reset;
        if (bus_open_first) begin
          bus_wait_first = 0;
          bus_first_access = {ahb_write, ahb_addr};
        end
        if (edge_number == bus_target_edge && ahb_addr == bus_target_addr && ahb_write == bus_target_write)
          bus_target_seen = 1;
      end
    end
    else
      bus_open = 0;
    bus_ready_last = ahb_readyout;
    bus_resp_last = ahb_resp;
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
    model.set_origin(cycle);
  end

  // A port waiting only on its own next-eligible time is served soon after it
  function automatic void check_late(logic [47:0] command, longint arrival);
    int     port;
    longint decided;
    longint start;
    longint since;
    longint earliest;
    if (late_bound == 0)
      return;
    port = command_queue(command) >> 3;
    decided = model.unwrap(command_stamp(command), arrival);
    earliest = -1;
    for (int c = 0; c < CLASSES; c++) begin
      since = model.ready_since(port * CLASSES + c);
      if (since >= 0 && (earliest < 0 || since < earliest))
        earliest = since;
    end
    if (earliest < 0)
      return;
    start = earliest - model.origin;
    if (model.next_eligible[port] > start)
      start = model.next_eligible[port];
    if (decided > start + late_bound) begin
      late_failures++;
      fail($sformatf("port %0d: served at time %0d, %0d cycles after it was due at %0d", port, decided,
                     decided - start, start));
    end
  endfunction

  function automatic void clear_traffic();
    for (int k = 0; k < 4; k++) begin
      grant_pending[k].delete();
      backlog_pending[k].delete();
    end
    for (int q = 0; q < QUEUES; q++)
      busy[q] = 0;
    busy_count = 0;
  endfunction

  // ---------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void offer_grant(int queue, longint credit, int lane = -1);
    if (lane < 0)
      lane = $urandom_range(3);
    grant_pending[lane].push_back(make_item(queue, credit));
  endfunction

  function automatic void offer_update(int queue, int lane = -1);
    if (lane < 0)
      lane = $urandom_range(3);
    backlog_pending[lane].push_back(make_item(queue, 0));
  endfunction

  function automatic bit lanes_empty();
    for (int k = 0; k < 4; k++)
      if (grant_pending[k].size() != 0 || backlog_pending[k].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int queued_grants();
    int total = 0;
    for (int k = 0; k < 4; k++)
      total += grant_pending[k].size();
    return total;
  endfunction

  // Items waiting on the fullest lane of either bus
  function automatic int longest_lane();
    int longest = 0;
    for (int k = 0; k < 4; k++) begin
      if (grant_pending[k].size() > longest)
        longest = grant_pending[k].size();
      if (backlog_pending[k].size() > longest)
        longest = backlog_pending[k].size();
    end
    return longest;
  endfunction

  // Mark a queue as waiting for its command
  function automatic void mark_busy(int queue);
    if (!busy[queue]) begin
      busy[queue] = 1;
      busy_count++;
    end
  endfunction

  task automatic wait_lanes_empty(int timeout = 20000);
    int waited = 0;
    while (!lanes_empty() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!lanes_empty())
      fail($sformatf("cycle %0d: lanes not taken after %0d cycles (grant_ready %b backlog_ready %b)", cycle,
                     timeout, grant_ready, backlog_ready));
  endtask

  // Wait until the lanes are empty and no command has come for quiet cycles
  task automatic wait_quiet(int quiet = 200, int timeout = 40000);
    longint start = cycle;
    longint empty;
    wait_lanes_empty(timeout);
    empty = cycle;
    while ((cycle - last_command_cycle < quiet || cycle - empty < quiet) && cycle - start < timeout)
      @(posedge clk);
  endtask

  // Wait for every marked queue to be served
  task automatic wait_served(int timeout = 20000);
    longint start = cycle;
    while (busy_count != 0 && cycle - start < timeout)
      @(posedge clk);
    if (busy_count != 0)
      fail($sformatf("cycle %0d: %0d queues still wait for their command after %0d cycles", cycle, busy_count,
                     timeout));
  endtask

  // Make an idle queue ready with one grant and time its command. The offset
  // is the bench cycle less the stamp, modulo 2^16, and stays put while the
  // time base runs.
  task automatic idle_grant(int queue, longint credit, output longint latency, output longint offset);
    offer_update(queue);
    wait_lanes_empty();
    wait_cycles(40);
    watch_queue = queue;
    watch_accept = -1;
    watch_seen = -1;
    offer_grant(queue, credit);
    wait_lanes_empty();
    for (int w = 0; w < 200 && watch_seen < 0; w++)
      @(posedge clk);
    watch_queue = -1;
    latency = -1;
    offset = -1;
    if (watch_seen >= 0) begin
      latency = watch_seen - watch_accept;
      offset = (watch_seen - longint'(watch_stamp)) & 64'hFFFF;
    end
  endtask

  // Spend all remaining credit, then check that nothing was lost
  task automatic drain_and_check(int rounds = 40, int low = 0, int high = QUEUES - 1);
    int sent;
    int waiting;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet(300);
      sent = 0;
      waiting = 0;
      for (int q = low; q <= high; q++)
        if (model.needs_update(q)) begin
          offer_update(q);
          sent++;
        end
        else if (model.waits_for_port(q, cycle))
          waiting++;
      if (sent == 0 && waiting == 0)
        break;
      $display("[%0d] drain round %0d: %0d updates, %0d queues wait for their port", cycle, round, sent, waiting);
    end
    wait_quiet(300);
    void'(model.check_idle(cycle, low, high));
    model.check_drained(low, high);
    $display("[%0d] drained: %0d commands, %0d grants, %0d updates", cycle, model.commands, model.grants,
             model.updates);
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic pulse_core_reset(real length_ns = RESET_MIN_NS);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(real length_ns = RESET_MIN_NS);
    fab_rst_n = 0;
    #(length_ns);
    fab_rst_n = 1;
  endtask

  task automatic wait_ready(int timeout = 2000);
    int waited = 0;
    while (!(grant_ready === 4'hF && backlog_ready === 4'hF) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!(grant_ready === 4'hF && backlog_ready === 4'hF))
      fail($sformatf("cycle %0d: ports not ready %0d cycles after reset", cycle, timeout));
    else if (rst_n && release_cycle >= 0 && cycle - release_cycle > READY_LIMIT && cycle - release_cycle < timeout)
      fail($sformatf("cycle %0d: ports ready %0d cycles after core reset release, later than %0d", cycle,
                     cycle - release_cycle, READY_LIMIT));
  endtask

  task automatic start_up();
    rst_n = 0;
    fab_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ahb_sel = 0;
    ahb_trans = 0;
    ahb_addr = 0;
    ahb_write = 0;
    ahb_size = 3'd2;
    ahb_wdata = 0;
    #(4 * fab_period_ns);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1;
      end
    join
    wait_ready();
    bus_check = 1;
    $display("[%0d] out of reset", cycle);
  endtask

  // ---------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    bit          done;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  int      ahb_timeout = 4000;

  // Run the listed transfers back to back, one address phase in each data phase
  // A caller that is already past a fab_clk edge and before the input delay
  // can set at_once, so the first address goes out after that edge.
  task automatic ahb_execute(bit at_once = 0);
    int  issue = 0;
    int  data = -1;
    int  stalled = 0;
    bit  error_first = 0;
    bit  fabric_reset = 0;

    if (!at_once)
      @(posedge fab_clk);
    while (issue < ahb_ops.size() || data >= 0) begin
      if (issue < ahb_ops.size()) begin
        ahb_sel_next   = 1;
        ahb_trans_next = ahb_ops[issue].trans;
        ahb_addr_next  = ahb_ops[issue].addr;
        ahb_write_next = ahb_ops[issue].write;
        ahb_size_next  = ahb_ops[issue].size;
      end
      else begin
        ahb_sel_next   = 0;
        ahb_trans_next = 2'b00;
      end
      if (data >= 0)
        ahb_wdata_next = ahb_ops[data].wdata;

      @(posedge fab_clk);
      if (!fab_rst_n)
        fabric_reset = 1;
      if (ahb_readyout === 1'b1) begin
        if (stalled > WAIT_LIMIT && !fabric_reset)
          fail($sformatf("AHB 0x%04h: %0d wait states, more than %0d", data >= 0 ? ahb_ops[data].addr : 16'hFFFF,
                         stalled, WAIT_LIMIT));
        fabric_reset = 0;
        if (data >= 0) begin
          ahb_ops[data].rdata = ahb_rdata;
          ahb_ops[data].resp  = ahb_resp;
          ahb_ops[data].done  = 1;
          if (ahb_resp === 1'b1 && !error_first)
            fail($sformatf("AHB 0x%04h: ERROR response without its first cycle", ahb_ops[data].addr));
          if (ahb_resp !== 1'b0 && ahb_resp !== 1'b1)
            fail($sformatf("AHB 0x%04h: unknown response", ahb_ops[data].addr));
        end
        error_first = 0;
        data = -1;
        if (issue < ahb_ops.size()) begin
          if (ahb_ops[issue].trans[1])
            data = issue;
          else
            ahb_ops[issue].done = 1;
          issue++;
        end
        stalled = 0;
      end
      else begin
        error_first = ahb_resp === 1'b1;
        stalled++;
        if (stalled > ahb_timeout) begin
          fail($sformatf("AHB 0x%04h: no response in %0d fabric cycles",
                         data >= 0 ? ahb_ops[data].addr : 16'hFFFF, ahb_timeout));
          break;
        end
      end
    end
    ahb_sel_next   = 0;
    ahb_trans_next = 2'b00;
  endtask

  function automatic ahb_op_t ahb_op(bit write, logic [15:0] addr, logic [31:0] wdata = 0,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    ahb_op_t op;
    op.write = write;
    op.addr  = addr;
    op.size  = size;
    op.trans = trans;
    op.wdata = wdata;
    op.rdata = 'x;
    op.resp  = 'x;
    op.done  = 0;
    return op;
  endfunction

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] rdata, output logic resp,
                          input logic [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(0, addr, 0, size));
    ahb_execute();
    rdata = ahb_ops[0].rdata;
    resp = ahb_ops[0].resp;
  endtask

  task automatic ahb_write_word(logic [15:0] addr, logic [31:0] wdata, output logic resp,
                                input logic [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, addr, wdata, size));
    ahb_execute();
    resp = ahb_ops[0].resp;
  endtask

  // Read a register and compare, OKAY expected
  task automatic expect_read(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    logic        resp;
    ahb_read(addr, rdata, resp);
    if (resp !== 1'b0)
      fail($sformatf("read 0x%04h: ERROR response", addr));
    else if ((rdata & mask) !== (value & mask))
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, rdata, value, mask));
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, logic [2:0] size = 3'd2);
    logic [31:0] rdata;
    logic        resp;
    if (write)
      ahb_write_word(addr, 32'h1234_5678, resp, size);
    else
      ahb_read(addr, rdata, resp, size);
    if (resp !== 1'b1)
      fail($sformatf("%s 0x%04h size %0d: OKAY, expected ERROR", write ? "write" : "read", addr, size));
  endtask

  // Write the rates of a list of ports one access at a time, then read some back
  task automatic write_rates(int ports[$], longint rates[$], bit valid = 1);
    logic resp;
    foreach (ports[i]) begin
      model.set_rate(ports[i], rates[i], valid, cycle);
      ahb_write_word(ADDR_RATE + 16'(4 * ports[i]), {valid, 7'b0, rates[i][23:0]}, resp);
      if (resp !== 1'b0)
        fail($sformatf("rate write to port %0d: ERROR response", ports[i]));
    end
    foreach (ports[i])
      if (i == 0 || i == ports.size() - 1 || i % 97 == 1)
        expect_read(ADDR_RATE + 16'(4 * ports[i]), {valid, 7'b0, rates[i][23:0]});
  endtask

  task automatic write_rate(int port, longint rate, bit valid = 1);
    int     ports[$];
    longint rates[$];
    ports.push_back(port);
    rates.push_back(rate);
    write_rates(ports, rates, valid);
  endtask

  // Give every port a random rate between low and high
  task automatic write_all_rates(longint low, longint high);
    int     ports[$];
    longint rates[$];
    for (int p = 0; p < PORTS; p++) begin
      ports.push_back(p);
      rates.push_back(low + $urandom_range(int'(high - low)));
    end
    write_rates(ports, rates);
    $display("[%0d] rates of all %0d ports written", cycle, PORTS);
  endtask

  task automatic write_granularity(int value);
    logic resp;
    ahb_write_word(ADDR_GRANULARITY, 32'(value), resp);
    if (resp !== 1'b0)
      fail("granularity write: ERROR response");
  endtask

  // Back-to-back transfers for the fabric reset run
  // Each edge at which ahb_ready is high takes one address phase and puts up
  // the next: ID reads while the slave is brought idle, then a rotation over
  // every kind of answer. The transfer sampled at bus_target_edge is the
  // run's chosen access.
  bit          stream_on = 0;
  bit          stream_driving = 0;
  bit          stream_rotate = 0;
  int          stream_index = 0;
  logic [31:0] stream_wdata = 0;

  // Write data that differs from one transfer to the next
  function automatic logic [31:0] stream_data(logic [15:0] addr, int index);
    if (addr == ADDR_GRANULARITY)
      return 32'((3 + 5 * index) % 16);
    return {1'b1, 7'd0, 24'(24'h40_0000 + 24'h1F3 * 24'(index))};
  endfunction

  function automatic void stream_transfer(int index, output logic [15:0] addr, output bit write);
    case (index % 11)
      0:  begin addr = ADDR_ID;                         write = 0; end
      1:  begin addr = ADDR_GRANULARITY;                write = 1; end
      2:  begin addr = ADDR_GRANULARITY;                write = 0; end
      3:  begin addr = 16'h0002;                        write = 0; end
      4:  begin addr = ADDR_RATE + 16'(4 * rate_port);  write = 1; end
      5:  begin addr = ADDR_REVISION;                   write = 0; end
      6:  begin addr = ADDR_RATE + 16'(4 * rate_port);  write = 0; end
      7:  begin addr = 16'h0040;                        write = 1; end
      8:  begin addr = ADDR_STATUS;                     write = 0; end
      9:  begin addr = ADDR_REVISION;                   write = 1; end
      default: begin addr = 16'h0100;                   write = 0; end
    endcase
  endfunction

  always @(posedge fab_clk) begin
    logic [15:0] addr;
    bit          write;
    if (ahb_ready === 1'b1 && (stream_on || stream_driving)) begin
      addr = ADDR_ID;
      write = 0;
      if (fab_edges + 2 == bus_target_edge) begin
        addr = bus_target_addr;
        write = bus_target_write;
      end
      else if (stream_rotate) begin
        stream_transfer(stream_index, addr, write);
        stream_index++;
      end
      ahb_wdata_next = stream_wdata;
      stream_wdata   = fab_edges + 2 == bus_target_edge ? bus_target_wdata : stream_data(addr, stream_index);
      ahb_sel_next   = stream_on;
      ahb_trans_next = stream_on ? 2'b10 : 2'b00;
      ahb_addr_next  = addr;
      ahb_write_next = write;
      ahb_size_next  = 3'd2;
      stream_driving = stream_on;
    end
  end

  // Wait until offset ns after a numbered rising edge of fab_clk
  task automatic at_fab_edge(longint edge_number, real offset);
    longint from = offset < fab_period_ns / 2.0 ? edge_number - 1 : edge_number;
    do
      @(negedge fab_clk);
    while (fab_edges < from);
    if (fab_edges != from)
      fail($sformatf("bench: fab_clk edge %0d passed before its fabric reset edge was placed", from));
    #(offset + fab_period_ns * real'(edge_number - from) - fab_period_ns / 2.0);
  endtask

  // ---------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------

  // Traffic source: a grant and an update to random idle queues of the chosen slices
  bit         source_on;
  logic [7:0] source_slices = 8'hFF;
  longint     source_credit_low = 64;
  longint     source_credit_high = 2047;

  int         source_ports[$];

  function automatic int pick_idle_queue();
    int queue;
    int slice;
    for (int tries = 0; tries < 64; tries++) begin
      if (source_ports.size() != 0)
        queue = source_ports[$urandom_range(source_ports.size() - 1)] * CLASSES + $urandom_range(CLASSES - 1);
      else
        queue = $urandom_range(QUEUES - 1);
      slice = queue >> 10;
      if (source_slices[slice] && !busy[queue] && model.rate_valid[queue >> 3])
        return queue;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int queue;
    if (source_on && rst_n)
      for (int k = 0; k < 4; k++)
        if (grant_pending[k].size() < 2) begin
          queue = pick_idle_queue();
          if (queue >= 0) begin
            mark_busy(queue);
            offer_grant(queue, source_credit_low + $urandom_range(int'(source_credit_high - source_credit_low)), k);
            offer_update(queue, k);
          end
        end
  end

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  function automatic void open_window(longint length);
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    window_commands = 0;
    for (int s = 0; s < 8; s++)
      slice_commands[s] = 0;
  endfunction

  // Sustained full-rate workload
  task automatic test_workload();
    longint length = 3000;
    longint figure;
    start_up();
    write_all_rates(1, 16);

    $display("[%0d] workload: four grants and four updates a cycle", cycle);
    source_on = 1;
    wait_cycles(400);
    open_window(length);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(int'(length));
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_cycles(1);
    source_on = 0;
    figure = window_commands * 1000 / length;
    $display("[%0d] workload: %0d commands in %0d cycles", cycle, window_commands, length);
    for (int s = 0; s < 8; s++)
      $display("[%0d]   slice %0d: %0d commands", cycle, s, slice_commands[s]);
    $display("FIGURE dequeues_per_kcycle %0d", figure);
    if (figure < THROUGHPUT_LIMIT)
      fail($sformatf("%0d commands per 1000 cycles, below %0d", figure, THROUGHPUT_LIMIT));

    wait_served();
    drain_and_check();
  endtask

  // Idle-grant latency over every slice
  task automatic test_latency();
    int     ports[$];
    longint rates[$];
    int     queue;
    longint latency;
    longint offset;
    longint worst = 0;
    int     trials = 0;

    start_up();
    for (int s = 0; s < 8; s++)
      for (int pipeline = 0; pipeline < 2; pipeline++)
        for (int t = 0; t < 2; t++) begin
          ports.push_back(s * 128 + pipeline * 64 + t * 32 + $urandom_range(31));
          rates.push_back($urandom_range(4));
        end
    write_rates(ports, rates);

    foreach (ports[i]) begin
      queue = ports[i] * CLASSES + $urandom_range(CLASSES - 1);
      idle_grant(queue, 64 + $urandom_range(1400), latency, offset);
      if (latency < 0) begin
        fail($sformatf("latency: no command for queue %0d", queue));
        continue;
      end
      trials++;
      $display("[%0d] latency: slice %0d queue %0d: %0d cycles", cycle, queue >> 10, queue, latency);
      if (latency > worst)
        worst = latency;
      wait_cycles(10);
    end

    $display("FIGURE grant_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("idle-grant latency %0d cycles, above %0d", worst, LATENCY_LIMIT));
    if (trials != ports.size())
      fail("latency: not every trial gave a command");
    drain_and_check();
  endtask

  // Register accesses
  task automatic test_config();
    int          ports[$] = '{0, 1, 63, 64, 127, 128, 511, 640, 1022, 1023};
    longint      rate;
    logic [31:0] rdata;
    logic        resp;
    int          queue;

    start_up();
    $display("[%0d] config: identification and status", cycle);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h1, 32'hF);
    expect_read(ADDR_REVISION, REVISION_VALUE);
    expect_read(ADDR_GRANULARITY, 32'd4, 32'hF);
    expect_read(ADDR_BIST_CONTROL, 32'h0);
    for (int s = 0; s < 8; s++)
      expect_read(ADDR_BIST_FAIL + 16'(4 * s), 32'h0, 32'h3FF);

    $display("[%0d] config: granularity", cycle);
    for (int g = 0; g < 16; g += 5) begin
      write_granularity(g);
      expect_read(ADDR_GRANULARITY, 32'(g), 32'hF);
    end
    write_granularity(4);

    $display("[%0d] config: rates", cycle);
    foreach (ports[i]) begin
      rate = $urandom_range(24'hFFFFFF);
      ahb_write_word(ADDR_RATE + 16'(4 * ports[i]), {1'b1, 7'h7F, rate[23:0]}, resp);
      model.set_rate(ports[i], rate, 1, cycle);
      if (resp !== 1'b0)
        fail($sformatf("rate write port %0d: ERROR", ports[i]));
      expect_read(ADDR_RATE + 16'(4 * ports[i]), {1'b1, 7'b0, rate[23:0]});
    end
    foreach (ports[i]) begin
      rate = $urandom_range(4);
      ahb_write_word(ADDR_RATE + 16'(4 * ports[i]), {1'b0, 7'b0, rate[23:0]}, resp);
      model.set_rate(ports[i], rate, 0, cycle);
      expect_read(ADDR_RATE + 16'(4 * ports[i]), {1'b0, 7'b0, rate[23:0]});
    end

    $display("[%0d] config: error responses", cycle);
    expect_error(0, ADDR_ID, 3'd0);
    expect_error(0, ADDR_ID, 3'd1);
    expect_error(0, ADDR_STATUS, 3'd3);
    expect_error(1, ADDR_GRANULARITY, 3'd1);
    expect_error(1, ADDR_RATE + 16'd8, 3'd0);
    expect_error(0, 16'h0002);
    expect_error(0, 16'h1006);
    expect_error(1, 16'h100D);
    expect_error(0, 16'h0034);
    expect_error(0, 16'h0100);
    expect_error(1, 16'h0FFC);
    expect_error(0, 16'h2000);
    expect_error(1, 16'hFFFC);

    // Writes to the read-only registers are ignored and answered OKAY
    ahb_write_word(ADDR_ID, 32'h0, resp);
    if (resp !== 1'b0)
      fail("write to ID: ERROR response");
    ahb_write_word(ADDR_STATUS, 32'hF, resp);
    if (resp !== 1'b0)
      fail("write to STATUS: ERROR response");
    ahb_write_word(ADDR_REVISION, ~REVISION_VALUE, resp);
    if (resp !== 1'b0)
      fail("write to REVISION: ERROR response");
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h1, 32'hF);
    expect_read(ADDR_REVISION, REVISION_VALUE);
    expect_read(ADDR_GRANULARITY, 32'd4, 32'hF);

    $display("[%0d] config: back-to-back accesses", cycle);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, ADDR_RATE + 16'd40, 32'h8000_0100));
    ahb_ops.push_back(ahb_op(0, ADDR_RATE + 16'd40));
    ahb_ops.push_back(ahb_op(0, ADDR_ID));
    ahb_ops.push_back(ahb_op(0, ADDR_ID, 0, 3'd1));
    ahb_ops.push_back(ahb_op(1, ADDR_GRANULARITY, 32'd6));
    ahb_ops.push_back(ahb_op(0, ADDR_GRANULARITY, 0, 3'd2, 2'b00));
    ahb_ops.push_back(ahb_op(0, ADDR_GRANULARITY));
    ahb_ops.push_back(ahb_op(0, ADDR_STATUS));
    ahb_ops.push_back(ahb_op(1, ADDR_RATE + 16'd44, 32'h0000_0200));
    ahb_ops.push_back(ahb_op(0, ADDR_RATE + 16'd44));
    ahb_ops.push_back(ahb_op(0, 16'h3000));
    ahb_ops.push_back(ahb_op(1, ADDR_GRANULARITY, 32'd4));
    model.set_rate(10, 256, 1, cycle);
    model.set_rate(11, 512, 0, cycle);
    ahb_execute();
    begin
      logic [31:0] expected[12] = '{0, 32'h8000_0100, ID_VALUE, 0, 0, 0, 32'd6, 32'h1, 0, 32'h0000_0200, 0, 0};
      bit          error[12]    = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0};
      bit          compare[12]  = '{0, 1, 1, 0, 0, 0, 1, 1, 0, 1, 0, 0};
      logic [31:0] mask[12]     = '{0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 0, 0, 0, 32'hF, 32'hF, 0, 32'hFFFF_FFFF, 0, 0};
      foreach (ahb_ops[i]) begin
        if (!ahb_ops[i].done)
          fail($sformatf("back-to-back %0d: not completed", i));
        else if (ahb_ops[i].trans[1] && ahb_ops[i].resp !== error[i])
          fail($sformatf("back-to-back %0d (0x%04h): response %b, expected %b", i, ahb_ops[i].addr,
                         ahb_ops[i].resp, error[i]));
        else if (compare[i] && ((ahb_ops[i].rdata & mask[i]) !== (expected[i] & mask[i])))
          fail($sformatf("back-to-back %0d (0x%04h): 0x%08h, expected 0x%08h", i, ahb_ops[i].addr,
                         ahb_ops[i].rdata, expected[i]));
      end
    end

    $display("[%0d] config: a written rate schedules its port", cycle);
    write_rate(10, 256, 1);
    queue = 10 * CLASSES + 3;
    offer_update(queue);
    offer_grant(queue, 300);
    wait_quiet(100);
    if (model.served[queue] != 1)
      fail($sformatf("queue %0d: %0d commands after a rate write, expected 1", queue, model.served[queue]));

    // A port without a valid rate holds its queue until the rate is written
    queue = 11 * CLASSES + 5;
    offer_update(queue);
    offer_grant(queue, 400);
    wait_quiet(300);
    if (model.served[queue] != 0)
      fail($sformatf("queue %0d: served on a port without a valid rate", queue));
    write_rate(11, 64, 1);
    wait_quiet(200);
    if (model.served[queue] != 1)
      fail($sformatf("queue %0d: not served after its rate was written", queue));
    drain_and_check();
  endtask

  // Ports that the reset and BIST runs keep busy
  task automatic choose_source_ports(int count);
    source_ports.delete();
    for (int i = 0; i < count; i++)
      source_ports.push_back((i % 8) * 128 + $urandom_range(127));
  endtask

  function automatic bit source_port_taken(int port);
    foreach (source_ports[i])
      if (source_ports[i] == port)
        return 1;
    return 0;
  endfunction

  task automatic write_source_rates();
    longint rates[$];
    foreach (source_ports[i])
      rates.push_back($urandom_range(8));
    write_rates(source_ports, rates);
  endtask

  // Status after a core reset: ready, no valid rate, scheduling resumes once rates are written
  task automatic check_after_core_reset();
    logic [31:0] rdata;
    logic        resp;
    int          queue;
    longint      served;
    wait_ready();
    repeat (4) @(posedge fab_clk);
    expect_read(ADDR_STATUS, 32'h1, 32'h1);
    expect_read(ADDR_GRANULARITY, 32'd4, 32'hF);
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_RATE + 16'(4 * source_ports[i]), 32'h0, 32'h8000_0000);

    // A backlogged queue waits for its rate
    queue = source_ports[0] * CLASSES + $urandom_range(CLASSES - 1);
    served = model.served[queue];
    offer_update(queue);
    offer_grant(queue, 500);
    wait_quiet(200);
    if (model.served[queue] != served)
      fail($sformatf("queue %0d: served after core reset before its rate was written", queue));
    write_source_rates();
    wait_quiet(200);
    if (model.served[queue] != served + 1)
      fail($sformatf("queue %0d: not served once its rate was written again", queue));
  endtask

  // Start an access a number of core cycles before a reset, then check it ends
  task automatic reset_during_access(bit core, int offset);
    logic [31:0] rdata;
    logic        resp;
    int          port;
    longint      rate;
    port = source_ports[1 + offset % 4];
    rate = 100 + offset;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, ADDR_RATE + 16'(4 * port), {1'b1, 7'b0, rate[23:0]}));
    fork
      ahb_execute();
      begin
        wait_cycles(offset);
        if (core)
          pulse_core_reset();
        else
          pulse_fabric_reset();
      end
    join
    if (!ahb_ops[0].done)
      fail($sformatf("%s reset %0d cycles into a rate write: the access never ended", core ? "core" : "fabric",
                     offset));
    if (core) begin
      wait_ready();
      expect_read(ADDR_RATE + 16'(4 * port), 32'h0, 32'h8000_0000);
    end
    else begin
      wait_cycles(8);
      ahb_read(ADDR_RATE + 16'(4 * port), rdata, resp);
      if (resp !== 1'b0)
        fail($sformatf("fabric reset at %0d: rate read after it gave ERROR", offset));
      else if (rdata !== {1'b1, 7'b0, rate[23:0]} && rdata[31] !== model.rate_valid[port])
        fail($sformatf("fabric reset at %0d: rate of port %0d reads 0x%08h, neither old nor new", offset, port,
                       rdata));
      else if (rdata === {1'b1, 7'b0, rate[23:0]})
        model.set_rate(port, rate, 1, cycle);
      expect_read(ADDR_ID, ID_VALUE);
    end
  endtask

  // Start a core register access in the sweep, then reset the core again
  // offset core cycles later. Either way the access ends with ERROR and has
  // no effect.
  task automatic reset_during_sweep_access(int offset);
    bit    write;
    string kind;
    write = offset % 2;
    kind = write ? "write" : "read";
    pulse_core_reset();
    repeat (4) @(posedge fab_clk);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(write, ADDR_GRANULARITY, 32'd9));
    fork
      ahb_execute();
      begin
        wait_cycles(offset);
        #($urandom_range(800) / 1000.0);
        pulse_core_reset();
      end
    join
    if (!ahb_ops[0].done)
      fail($sformatf("core reset %0d cycles into an access in the sweep: the access never ended", offset));
    else if (ahb_ops[0].resp !== 1'b1)
      fail($sformatf("core reset %0d cycles into a granularity %s in the sweep: OKAY, expected ERROR", offset,
                     kind));
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic        resp;
    longint      commands_before;
    longint      start;

    start_up();
    choose_source_ports(12);
    write_source_rates();
    source_credit_high = 600;
    write_granularity(6);

    // Core reset alone, in mid-traffic
    $display("[%0d] resets: core reset alone in mid-traffic", cycle);
    source_on = 1;
    wait_cycles(300 + $urandom_range(50));
    #($urandom_range(800) / 1000.0);
    fork
      pulse_core_reset();
      begin
        #(1.0);
        ahb_read(ADDR_ID, rdata, resp);
        if (resp !== 1'b0 || rdata !== ID_VALUE)
          fail($sformatf("ID read in core reset: resp %b data 0x%08h", resp, rdata));
      end
    join
    source_on = 0;

    // Access in the first fabric cycle after the core reset: the sweep answers ERROR
    ahb_read(ADDR_GRANULARITY, rdata, resp);
    if (resp !== 1'b1)
      fail("granularity read in the first cycle after core reset: expected ERROR during the sweep");
    check_after_core_reset();

    // Another core reset while a sweep's ERROR answer crosses back
    $display("[%0d] resets: core reset in each cycle of an access during the sweep", cycle);
    for (int offset = 4; offset < 26; offset++)
      reset_during_sweep_access(offset);
    check_after_core_reset();

    // Access during a long core reset
    $display("[%0d] resets: accesses during core reset", cycle);
    fork
      pulse_core_reset(60.0);
      begin
        #(5.0);
        expect_error(0, ADDR_GRANULARITY);
        expect_error(1, ADDR_RATE + 16'(4 * source_ports[0]));
        expect_read(ADDR_ID, ID_VALUE);
        expect_read(ADDR_REVISION, REVISION_VALUE);
        if (rst_n !== 1'b0)
          fail("accesses during core reset: the reset ended before the last one");
      end
    join
    check_after_core_reset();

    // Fabric reset alone, in mid-traffic: scheduling goes on
    $display("[%0d] resets: fabric reset alone in mid-traffic", cycle);
    write_granularity(7);
    source_on = 1;
    wait_cycles(200);
    commands_before = total_commands;
    start = cycle;
    fork
      pulse_fabric_reset();
      begin
        wait_cycles(20);
        if (grant_ready !== 4'hF && backlog_ready !== 4'hF)
          fail("fabric reset stopped the grant and backlog ports");
      end
    join
    ahb_read(ADDR_ID, rdata, resp);
    if (resp === 1'b0 && rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after fabric reset: 0x%08h", rdata));
    wait_cycles(50);
    if (4 * (total_commands - commands_before) < (cycle - start))
      fail($sformatf("fabric reset: only %0d commands in %0d cycles", total_commands - commands_before, cycle - start));
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_REVISION, REVISION_VALUE);
    expect_read(ADDR_RATE + 16'(4 * source_ports[2]), {1'b1, 7'b0, 24'(model.rate[source_ports[2]])});
    expect_read(ADDR_GRANULARITY, 32'd7, 32'hF);
    write_granularity(4);
    source_on = 0;
    wait_served();

    // Reset in each cycle of a crossing transfer
    $display("[%0d] resets: core reset in each cycle of a rate write", cycle);
    for (int offset = 0; offset < 33; offset += 3) begin
      reset_during_access(1, offset);
      write_source_rates();
    end
    $display("[%0d] resets: fabric reset in each cycle of a rate write", cycle);
    for (int offset = 0; offset < 33; offset += 3)
      reset_during_access(0, offset);

    // Both resets together from a random state
    for (int trial = 0; trial < 3; trial++) begin
      $display("[%0d] resets: both resets, trial %0d", cycle, trial);
      source_on = 1;
      wait_cycles(100 + $urandom_range(300));
      #($urandom_range(2500) / 1000.0);
      fork
        pulse_core_reset(RESET_MIN_NS + $urandom_range(3000) / 1000.0);
        begin
          #($urandom_range(3000) / 1000.0);
          pulse_fabric_reset();
        end
      join
      source_on = 0;
      expect_read(ADDR_ID, ID_VALUE);
      check_after_core_reset();
    end

    source_on = 1;
    wait_cycles(300);
    source_on = 0;
    wait_served();
    drain_and_check();
  endtask

  // Fabric reset at every phase of fab_clk, with an access in every address phase
  // The pin falls and rises at each offset after a fab_clk edge. An illegal
  // access, a core read or a core write is sampled at one of the edges from
  // two before the fall to the one after the synchronized reset falls (edge
  // 2 after the fall), that edge included.
  task automatic test_fabric_reset();
    real         offsets[9] = '{0.005, 0.1, 0.7, 1.0, 1.3, 1.9, 2.3, 2.47, 2.495};
    longint      rate;
    longint      first;
    int          length;
    int          ready_edges;
    int          resets = 0;
    int          first_counts[int];
    logic [31:0] rdata;
    logic        resp;

    start_up();
    rate_port = $urandom_range(PORTS - 1);
    rate = 24'h40_0000 + $urandom_range(24'h3F_FFFF);
    write_rate(rate_port, rate);
    write_granularity(9);
    granularity_values = '{32'd9};
    rate_values = '{{1'b1, 7'd0, rate[23:0]}};
    expect_read(ADDR_REVISION, REVISION_VALUE);
    stream_on = 1;

    foreach (offsets[f]) begin
      $display("[%0d] fabric_reset: fall %0.3f ns after a fab_clk edge, rise at every offset", cycle, offsets[f]);
      foreach (offsets[r]) begin
        // Bring the slave idle behind ID reads
        stream_rotate = 0;
        ready_edges = 0;
        while (ready_edges < 2) begin
          @(negedge fab_clk);
          if (ahb_readyout === 1'b1)
            ready_edges++;
        end

        // Choose the access and the edge that samples it
        case (r % 3)
          0: begin
            bus_target_addr = f % 2 ? 16'h0040 : 16'h0002;
            bus_target_write = f % 2;
          end
          1: begin
            bus_target_addr = f % 2 ? ADDR_GRANULARITY : ADDR_RATE + 16'(4 * rate_port);
            bus_target_write = 0;
          end
          default: begin
            bus_target_addr = f % 2 ? ADDR_RATE + 16'(4 * rate_port) : ADDR_GRANULARITY;
            bus_target_write = 1;
          end
        endcase
        bus_target_wdata = stream_data(bus_target_addr, 100 + resets);
        first = fab_edges + 4;
        bus_target_edge = first - 1 + (r / 3 + 2 * f) % 5;
        bus_target_seen = 0;
        length = 5 + (f + 2 * r) % 3;

        // Pulse the pin, rotating the transfers once the chosen one is sampled
        at_fab_edge(first, offsets[f]);
        fab_rst_n = 0;
        while (fab_edges < bus_target_edge)
          @(negedge fab_clk);
        stream_index = resets;
        stream_rotate = 1;
        at_fab_edge(first + length, offsets[r]);
        bus_first_done = 0;
        fab_rst_n = 1;

        // Wait for the first access after the rise to be answered, then a few more
        for (int w = 0; w < 4 * WAIT_LIMIT && !bus_first_done; w++)
          @(negedge fab_clk);
        repeat (8) @(negedge fab_clk);
        if (!bus_target_seen)
          fail($sformatf("fabric reset %0d: the %s of 0x%04h was not sampled at fab_clk edge %0d of the fall",
                         resets, bus_target_write ? "write" : "read", bus_target_addr, bus_target_edge - first));
        if (!bus_first_done)
          fail($sformatf("fabric reset %0d: no address phase after the rise was answered", resets));
        else
          first_counts[int'(bus_first_access)]++;
        bus_target_edge = -1;
        resets++;
      end
    end

    // Stop the transfers and read back what the resets left
    stream_on = 0;
    while (stream_driving)
      @(negedge fab_clk);
    repeat (2) @(negedge fab_clk);
    $display("[%0d] fabric_reset: %0d resets, %0d data phases checked, %0d dropped in reset", cycle, resets,
             bus_checked, bus_dropped_count);
    foreach (first_counts[a])
      $display("[%0d] fabric_reset: first access after the rise, %s 0x%04h, in %0d resets", cycle,
               a[16] ? "write" : "read", a[15:0], first_counts[a]);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_REVISION, REVISION_VALUE);
    ahb_read(ADDR_GRANULARITY, rdata, resp);
    ahb_read(ADDR_RATE + 16'(4 * rate_port), rdata, resp);
    $display("[%0d] fabric_reset: %0d reads after dropped writes, %0d of them found a dropped write's value", cycle,
             dropped_writes_read, dropped_writes_taken);
    model.set_rate(rate_port, longint'(rate_values[0][23:0]), rate_values[0][31], cycle);
    granularity_values.delete();
    rate_values.delete();
    rate_port = -1;
    write_granularity(4);
  endtask

  // STATUS across a fabric reset alone, after a passed BIST
  // A fabric reset leaves the core as it was, so STATUS reads the core's
  // status in every access after it, the first one included. The pin rises
  // at offsets up to the AHB input delay after a fab_clk edge, and the pulse
  // length moves the fall over the whole period.
  task automatic test_status_after_fabric_reset();
    real         offsets[12] = '{0.005, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 0.95, 1.0};
    logic [31:0] passed = 32'h0000_000D;
    int          granularity = 11;
    int          errors;
    int          polls;
    int          ready_edges;
    int          fall_edges;
    real         fall_offset;
    real         length;
    realtime     fall_time;
    realtime     rise_time;
    longint      rise_edge;
    logic [31:0] rdata;
    logic        resp;
    string       trial;

    start_up();
    errors = model.errors;
    write_granularity(granularity);

    // Run a memory BIST to a pass
    $display("[%0d] status_after_fabric_reset: memory BIST", cycle);
    ahb_write_word(ADDR_BIST_CONTROL, 32'h1, resp);
    if (resp !== 1'b0)
      fail("status_after_fabric_reset: BIST start: ERROR response");
    polls = 0;
    rdata = 0;
    while (rdata[2] !== 1'b1 && polls < 2000) begin
      ahb_read(ADDR_STATUS, rdata, resp);
      polls++;
    end
    if (rdata[2] !== 1'b1)
      fail("status_after_fabric_reset: STATUS never showed bist_done");

    // Wait for the ports here, because wait_ready bounds the time from the core reset
    for (int waited = 0; waited < BIST_LIMIT && !(grant_ready === 4'hF && backlog_ready === 4'hF); waited++)
      @(posedge clk);
    if (!(grant_ready === 4'hF && backlog_ready === 4'hF))
      fail("status_after_fabric_reset: ports not ready after the BIST");
    repeat (4) @(posedge fab_clk);
    ahb_read(ADDR_STATUS, rdata, resp);
    if (resp !== 1'b0 || rdata !== passed)
      fail($sformatf("status_after_fabric_reset: STATUS %s 0x%08h after the BIST, expected OKAY 0x%08h",
                     resp === 1'b0 ? "OKAY" : "ERROR", rdata, passed));
    $display("[%0d] status_after_fabric_reset: BIST passed, STATUS 0x%08h", cycle, rdata);

    foreach (offsets[t]) begin
      trial = $sformatf("status_after_fabric_reset trial %0d", t);
      length = 10.0 + 3.0 * real'((7 * t) % 12) / 11.0;

      // Place the fall so that the rise comes offsets[t] after edge rise_edge
      fall_edges = int'($ceil((length - offsets[t]) / fab_period_ns));
      fall_offset = offsets[t] - length + fab_period_ns * real'(fall_edges);
      rise_edge = fab_edges + 9;
      at_fab_edge(rise_edge - fall_edges, fall_offset);
      fall_time = $realtime;
      fab_rst_n = 0;
      at_fab_edge(rise_edge, offsets[t]);
      rise_time = $realtime;
      fab_rst_n = 1;

      // Find the first edge after which the slave can take an address phase
      // ahb_readyout is looked at half the input delay after each edge, so a
      // read set up then still goes out at the input delay of that edge.
      ready_edges = 0;
      do begin
        @(posedge fab_clk);
        #(AHB_INPUT_NS / 2.0);
        ready_edges++;
      end while (ahb_readyout !== 1'b1 && ready_edges < 8);
      if (ahb_readyout !== 1'b1) begin
        fail($sformatf("%s: ahb_readyout still %b %0d fab_clk edges after fab_rst_n rose", trial, ahb_readyout,
                       ready_edges));
        continue;
      end

      // Read STATUS in that first address phase
      bus_target_edge = fab_edges + 1;
      bus_target_addr = ADDR_STATUS;
      bus_target_write = 0;
      bus_target_seen = 0;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(0, ADDR_STATUS));
      ahb_execute(1);
      rdata = ahb_ops[0].rdata;
      resp = ahb_ops[0].resp;
      $display("[%0d] %s: fab_rst_n low %0.3f ns, fall %0.3f ns and rise %0.3f ns after a fab_clk edge, %s",
               cycle, trial, rise_time - fall_time, fall_offset, offsets[t],
               $sformatf("ready after edge %0d, first STATUS 0x%08h", ready_edges, rdata));
      if (!bus_target_seen)
        fail($sformatf("%s: the STATUS read was not sampled at fab_clk edge %0d after the rise", trial,
                       ready_edges + 1));
      bus_target_edge = -1;
      if (resp !== 1'b0 || rdata !== passed)
        fail($sformatf("%s: first STATUS read after the fabric reset (edge %0d after the rise) %s 0x%08h, %s",
                       trial, ready_edges + 1, resp === 1'b0 ? "OKAY" : "ERROR", rdata,
                       $sformatf("expected OKAY 0x%08h", passed)));

      // Read STATUS and GRANULARITY again
      ahb_read(ADDR_STATUS, rdata, resp);
      if (resp !== 1'b0 || rdata !== passed)
        fail($sformatf("%s: second STATUS read %s 0x%08h, expected OKAY 0x%08h", trial,
                       resp === 1'b0 ? "OKAY" : "ERROR", rdata, passed));
      ahb_read(ADDR_GRANULARITY, rdata, resp);
      if (resp !== 1'b0 || rdata !== 32'(granularity))
        fail($sformatf("%s: GRANULARITY read %s 0x%08h, expected OKAY 0x%08h", trial,
                       resp === 1'b0 ? "OKAY" : "ERROR", rdata, 32'(granularity)));
      repeat (4) @(negedge fab_clk);
    end

    $display("[%0d] status_after_fabric_reset: %0d fabric resets, %0d errors", cycle, $size(offsets),
             model.errors - errors);
    write_granularity(4);
  endtask

  // Memory BIST in mid-traffic
  task automatic test_bist();
    logic [31:0] rdata;
    logic        resp;
    int          credit_port;
    int          credit_queue;
    longint      credit_served;
    int          stale_port;
    int          stale_queue;
    int          queue;
    int          polls;
    longint      start;
    longint      request;
    longint      commands_before;
    longint      latency;
    longint      offset_before;
    longint      offset_after;
    int          idle_length;

    start_up();
    choose_source_ports(48);
    write_source_rates();

    // Push a port's NE far ahead with the largest cost, for the sweep to clear
    stale_port = 7 * 128 + 127;
    while (source_port_taken(stale_port))
      stale_port--;
    stale_queue = stale_port * CLASSES + 4;
    write_rate(stale_port, 24'hFF_FFFF);
    idle_grant(stale_queue, 500000, latency, offset_before);
    if (latency < 0)
      fail($sformatf("BIST: no command for queue %0d before BIST", stale_queue));
    $display("[%0d] bist: port %0d served with the largest cost", cycle, stale_port);

    source_on = 1;
    wait_cycles(300);

    // A queue with credit and no data, which BIST must clear
    credit_port = stale_port - 1;
    while (source_port_taken(credit_port))
      credit_port--;
    credit_queue = credit_port * CLASSES + 7;
    write_rate(credit_port, 2);
    offer_grant(credit_queue, 1000);
    wait_cycles(20);

    write_granularity(5);

    $display("[%0d] bist: start in mid-traffic", cycle);
    request = cycle;
    ahb_write_word(ADDR_BIST_CONTROL, 32'h1, resp);
    if (resp !== 1'b0)
      fail("BIST start: ERROR response");
    @(posedge clk);
    if (!(grant_ready === 4'h0 && backlog_ready === 4'h0))
      fail($sformatf("BIST: grant_ready %b backlog_ready %b after the start's OKAY", grant_ready, backlog_ready));
    source_on = 0;
    clear_traffic();
    start = cycle;
    $display("[%0d] bist: ports held not ready", cycle);

    // Check status, and ERROR from core registers while BIST runs
    repeat (4) @(posedge fab_clk);
    ahb_read(ADDR_STATUS, rdata, resp);
    if (resp !== 1'b0 || rdata[1:0] !== 2'b10)
      fail($sformatf("BIST: STATUS 0x%08h while BIST runs", rdata));
    expect_error(0, ADDR_GRANULARITY);

    fork
      begin
        while (cycle - start < 30000 && !(grant_ready === 4'hF)) begin
          @(posedge clk);
          if (grant_ready !== 4'h0 && grant_ready !== 4'hF)
            fail($sformatf("BIST: grant_ready %b while BIST runs", grant_ready));
        end
      end
      begin
        polls = 0;
        rdata = 0;
        while (!rdata[2] && polls < 2000) begin
          ahb_read(ADDR_STATUS, rdata, resp);
          polls++;
        end
        if (!rdata[2])
          fail("BIST: STATUS never showed done");
        else if (!rdata[3])
          fail($sformatf("BIST: STATUS 0x%08h shows a failure", rdata));
      end
    join
    wait_ready();
    $display("[%0d] bist: done after %0d cycles, ports ready", cycle, cycle - start);
    if (cycle - start > BIST_LIMIT + READY_LIMIT + 200)
      fail($sformatf("BIST: ports not ready %0d cycles after the start", cycle - start));
    expect_read(ADDR_STATUS, 32'b1101, 32'hF);

    // Clear the model but keep the time base, which runs on through BIST. The
    // sweep left every NE at or after the time base of the request.
    release_commands(1);
    model.clear(cycle);
    model.sweep_ports(model.time_floor(request));
    commands_before = model.commands;
    credit_served = model.served[credit_queue];

    expect_read(ADDR_GRANULARITY, 32'd5, 32'hF);
    write_granularity(4);
    for (int s = 0; s < 8; s++)
      expect_read(ADDR_BIST_FAIL + 16'(4 * s), 32'h0, 32'h3FF);
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_RATE + 16'(4 * source_ports[i]), 32'h0, 32'h8000_0000);
    expect_read(ADDR_RATE + 16'(4 * stale_port), 32'h0, 32'h8000_0000);

    // Queue traffic before the rates are written
    $display("[%0d] bist: traffic before the rates are written", cycle);
    offer_update(credit_queue);
    for (int i = 0; i < 8; i++) begin
      queue = source_ports[10 + i] * CLASSES + $urandom_range(CLASSES - 1);
      offer_update(queue);
      offer_grant(queue, 200 + 10 * i);
    end
    wait_quiet(300);
    if (model.commands != commands_before)
      fail("BIST: commands before the rates were written again");

    // Check the stale port is eligible at once and the stamps run on
    $display("[%0d] bist: idle grant on port %0d after the sweep", cycle, stale_port);
    write_rate(stale_port, 24'hFF_FFFF);
    idle_grant(stale_queue, 300, latency, offset_after);
    if (latency < 0 || latency > LATENCY_LIMIT)
      fail($sformatf("BIST: port %0d not eligible after the sweep (latency %0d cycles)", stale_port, latency));
    else if (offset_after - offset_before > LATENCY_LIMIT || offset_before - offset_after > LATENCY_LIMIT)
      fail($sformatf("BIST: the time base moved by %0d cycles against the clock", offset_before - offset_after));
    else
      $display("[%0d] bist: command after %0d cycles, time base ran on (offset %0d before, %0d after)", cycle,
               latency, offset_before, offset_after);

    $display("[%0d] bist: traffic after the rates are written", cycle);
    write_source_rates();
    write_rate(credit_port, 2);
    wait_quiet(300);
    if (model.served[credit_queue] != credit_served)
      fail($sformatf("queue %0d kept its credit through BIST", credit_queue));
    source_on = 1;
    wait_cycles(400);
    source_on = 0;
    wait_served();
    drain_and_check();

    // Time a BIST on the idle block, from the ports falling to their return
    wait_quiet(100);
    $display("[%0d] bist: idle BIST", cycle);
    fork
      ahb_write_word(ADDR_BIST_CONTROL, 32'h1, resp);
      begin
        idle_length = 0;
        while (grant_ready !== 4'h0)
          @(posedge clk);
        while (grant_ready !== 4'hF && idle_length <= BIST_LIMIT + READY_LIMIT) begin
          @(posedge clk);
          idle_length++;
        end
      end
    join
    $display("[%0d] bist: ports low for %0d cycles on the idle block", cycle, idle_length);
    if (idle_length != BIST_CYCLES)
      fail($sformatf("BIST: ports low for %0d cycles on the idle block, not %0d", idle_length, BIST_CYCLES));
    if (resp !== 1'b0)
      fail("BIST start on the idle block: ERROR response");
    repeat (4) @(posedge fab_clk);
    expect_read(ADDR_STATUS, 32'b1101, 32'hF);
  endtask

  // Random-fill scan shift
  bit shift_active;

  // Drive each chain's input half a period after its group's edge
  always @(posedge scan_clk)
    if (shift_active)
      for (int g = 0; g < 4; g++)
        fork
          automatic int group = g;
          begin
            #(2.5 + 1.25 * group);
            for (int k = 0; k < 16; k++)
              if ((k / 2) % 4 == group)
                scan_in[k] = 1'($urandom);
          end
        join_none

  // Hold fab_rst_n through shift
  // The shift constraints give the pin's path to ahb_readyout two cycles,
  // which is safe only because the tester keeps the pin still while scan_en
  // is high. The first assignment at time 0 can meet a scan_en that gate
  // simulation has filled at random, so it is not judged.
  always @(fab_rst_n)
    if (scan_en === 1'b1 && $realtime > 0)
      fail($sformatf("fab_rst_n went to %b while scan_en is high", fab_rst_n));

  // Hold test_mode and scan_en while any clock runs
  // A clock counts as stopped once it has been low for 10 ns, less 1 ps for
  // rounding. The enables are not judged, because test_shift sets clk_on in
  // the time step in which it clears test_mode, before this check wakes. The
  // pins are first driven at time 0 with clk and fab_clk enabled, so that
  // assignment is not judged.
  realtime last_clock_edge = 0;

  always @(clk or fab_clk or scan_clk)
    last_clock_edge = $realtime;

  function automatic string clocks_running();
    if (clk !== 1'b0 || fab_clk !== 1'b0 || scan_clk !== 1'b0)
      return $sformatf("clk %b, fab_clk %b and scan_clk %b", clk, fab_clk, scan_clk);
    if ($realtime - last_clock_edge < 9.999)
      return $sformatf("a clock edge %0.3f ns before", $realtime - last_clock_edge);
    return "";
  endfunction

  always @(test_mode)
    if ($realtime > 0 && clocks_running() != "")
      fail($sformatf("test_mode went to %b with %s", test_mode, clocks_running()));

  always @(scan_en)
    if ($realtime > 0 && clocks_running() != "")
      fail($sformatf("scan_en went to %b with %s", scan_en, clocks_running()));

  // Outputs carry no function in shift, and the chains leave random data in
  // every register, the port registers among them. Only the return to
  // function is checked: the reset entry window, then a block as after
  // power-up.
  // A top chain is a slice chain of 3,886 flops and a top segment of about
  // 609, so every chain holds random data after 4,600 shifts.
  task automatic test_shift();
    int     shifts = 5600;
    int     fill_shifts = 4600;
    int     port;
    int     queue;
    longint latency;
    longint offset;

    start_up();

    $display("[%0d] shift: hold reset and stop the clocks", cycle);
    bus_check = 0;
    deq_ready_mask = 4'h0;
    rst_n = 0;
    fab_rst_n = 0;
    wait_cycles(20);
    clk_on = 0;
    fab_on = 0;
    wait (clk == 0 && fab_clk == 0);
    #(10.0);
    test_mode = 1;
    scan_en = 1;
    #(10.0);

    $display("[%0d] shift: %0d cycles of random scan_in on 16 chains", cycle, shifts);
    shift_active = 1;
    scan_on = 1;
    for (int count = 1; count <= shifts; count++) begin
      @(posedge scan_clk);
      if (count % 1000 == 0)
        $display("[%0d] shift: %0d shift cycles at %0.1f ns", cycle, count, $realtime);
      if (count == fill_shifts)
        $display("FIGURE shift_fill_ns %0d", longint'($realtime));
    end
    scan_on = 0;
    wait (scan_clk == 0);
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    shift_active = 0;
    #(10.0);
    scan_en = 0;
    #(10.0);
    test_mode = 0;
    scan_in = 0;

    // Count the reset entry from the first edge of each restarted clock
    $display("[%0d] shift: back to function with both resets low", cycle);
    reset_edges = 0;
    fab_reset_edges = 0;
    clk_on = 1;
    fab_on = 1;
    #(20.0);
    fab_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready();
    bus_check = 1;
    deq_ready_mask = 4'hF;
    expect_read(ADDR_ID, ID_VALUE);
    repeat (4) @(posedge fab_clk);
    expect_read(ADDR_STATUS, 32'h1, 32'hF);
    expect_read(ADDR_GRANULARITY, 32'd4, 32'hF);

    // Check that scheduling starts from a clean state
    port = $urandom_range(PORTS - 1);
    queue = port * CLASSES + $urandom_range(CLASSES - 1);
    expect_read(ADDR_RATE + 16'(4 * port), 32'h0, 32'h8000_0000);
    write_rate(port, 64);
    idle_grant(queue, 200, latency, offset);
    if (latency < 0 || latency > LATENCY_LIMIT)
      fail($sformatf("shift: queue %0d gave no command in time after the shift (latency %0d)", queue, latency));
    drain_and_check();
  endtask

  // Every class of every port backlogged on shaped ports
  task automatic test_classes();
    longint credit = 256;
    longint rate = 320;
    longint cost;
    longint window;
    longint start_served[QUEUES];
    longint count;
    longint least;
    longint most;
    longint expected;
    longint port_least = -1;
    longint port_most = 0;
    longint grant_marks[4];
    longint backlog_marks[4];
    longint primed;
    longint settled;
    int     queue;
    int     ports[$];
    longint rates[$];

    cost = command_cost(credit, rate);
    window = 8 * cost;
    expected = window / cost;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      ports.push_back(p);
      rates.push_back(rate);
    end
    write_rates(ports, rates);

    // Prime the queues with the pipeline changing fastest, then the port, then
    // the class. In queue order all four lanes would feed one pipeline at a
    // time, and its grants to one port would each wait out the port hazard.
    $display("[%0d] classes: backlog all %0d queues, %0d cycles a command on every port", cycle, QUEUES, cost);
    refill_credit = credit;
    for (int k = 0; k < 4; k++) begin
      grant_marks[k] = grant_taken[k] + grant_pending[k].size();
      backlog_marks[k] = backlog_taken[k] + backlog_pending[k].size();
    end
    for (int i = 0; i < QUEUES; i++) begin
      queue = (i % 16) << 9 | ((i / 16) % 64) << 3 | i / 1024;
      offer_grant(queue, credit, i % 4);
      offer_update(queue, (i + 1) % 4);
      grant_marks[i % 4]++;
      backlog_marks[(i + 1) % 4]++;
    end
    refill_on = 1;

    // Wait for the pins to take the priming
    primed = cycle;
    for (int k = 0; k < 4; k++)
      while ((grant_taken[k] < grant_marks[k] || backlog_taken[k] < backlog_marks[k]) && cycle - primed < 20000)
        @(posedge clk);
    $display("[%0d] classes: priming taken in %0d cycles, %0d refill grants queued behind it", cycle,
             cycle - primed, queued_grants());
    if (cycle - primed >= 20000)
      fail($sformatf("classes: priming not taken after %0d cycles", cycle - primed));

    // Open the window once a refill waits less than a cost on its lane. The
    // refills of commands decided during the priming queue behind it, and a
    // class whose refill comes late can miss its turn.
    settled = cycle;
    while (longest_lane() > cost && cycle - settled < 20000)
      @(posedge clk);
    $display("[%0d] classes: refills within a cost after %0d cycles", cycle, cycle - settled);
    if (cycle - settled >= 20000)
      fail($sformatf("classes: %0d refills still queued after %0d cycles", queued_grants(), cycle - settled));
    wait_cycles(int'(cost));

    for (int q = 0; q < QUEUES; q++)
      start_served[q] = model.served[q];
    wait_cycles(int'(window));
    refill_on = 0;

    $display("[%0d] classes: check each port's rate and each class's share over %0d cycles", cycle, window);
    for (int p = 0; p < PORTS; p++) begin
      count = 0;
      least = -1;
      most = 0;
      for (int c = 0; c < CLASSES; c++) begin
        longint served = model.served[p * CLASSES + c] - start_served[p * CLASSES + c];
        count += served;
        if (least < 0 || served < least)
          least = served;
        if (served > most)
          most = served;
      end
      if (port_least < 0 || count < port_least)
        port_least = count;
      if (count > port_most)
        port_most = count;
      if (count < expected - 1 || count > expected + 1)
        fail($sformatf("port %0d: %0d commands in %0d cycles, its rate gives %0d", p, count, window, expected));
      if (most - least > 1)
        fail($sformatf("port %0d: class shares from %0d to %0d commands", p, least, most));
    end
    $display("[%0d] classes: %0d to %0d commands a port, %0d expected", cycle, port_least, port_most, expected);

    // Refill behind pins that are ready a quarter of the time
    // Every pipeline's pop buffer then fills, so walks start while it is full
    // and wait there while the heads of other slots are read.
    $display("[%0d] classes: refills with the dequeue pins ready a quarter of the time", cycle);
    deq_ready_percent = 25;
    refill_on = 1;
    wait_cycles(1500);
    refill_on = 0;
    deq_ready_percent = 100;
    drain_and_check();
  endtask

  // Forwarding and hazard cases
  task automatic test_hazards();
    int     ports[$];
    longint rates[$];
    int     pair_ports[$];
    int     pop_ports[$];
    int     fast_ports[$];
    int     flag_ports[$];
    int     order_ports[$];
    int     queue;
    int     lane;
    longint target;
    longint served;

    start_up();
    for (int i = 0; i < 24; i++) begin
      pair_ports.push_back((i % 8) * 128 + 3 * i);
      ports.push_back(pair_ports[i]);
      rates.push_back(i % 2);
    end
    for (int i = 0; i < 25; i++) begin
      pop_ports.push_back((i % 8) * 128 + 80 + i);
      ports.push_back(pop_ports[i]);
      rates.push_back(307);
    end
    for (int i = 0; i < 8; i++) begin
      fast_ports.push_back(i * 128 + 110 + i);
      ports.push_back(fast_ports[i]);
      rates.push_back(16 * i);
    end
    for (int i = 0; i < 4; i++) begin
      flag_ports.push_back(7 * 128 + 120 + i);
      ports.push_back(flag_ports[i]);
      rates.push_back(1);
    end
    for (int i = 0; i < 16; i++) begin
      order_ports.push_back((i / 2) * 128 + (i % 2 ? 124 : 58));
      ports.push_back(order_ports[i]);
      rates.push_back(0);
      ports.push_back(order_ports[i] + 1);
      rates.push_back(0);
    end
    write_rates(ports, rates);

    // A backlog update and a grant to one queue, up to four cycles apart
    // either way, one queue in each pipeline
    $display("[%0d] hazards: backlog update and grant to one queue a few cycles apart", cycle);
    for (int offset = -4; offset < 4; offset++) begin
      wait_lanes_empty();
      wait_cycles(10);
      foreach (order_ports[i])
        if (offset >= 0)
          offer_update(order_ports[i] * CLASSES + offset + 4, i % 4);
        else
          offer_grant(order_ports[i] * CLASSES + offset + 4, 200 + i, i % 4);
      wait_cycles(offset < 0 ? -offset : offset);
      foreach (order_ports[i])
        if (offset >= 0)
          offer_grant(order_ports[i] * CLASSES + offset + 4, 200 + i, i % 4);
        else
          offer_update(order_ports[i] * CLASSES + offset + 4, i % 4);
    end
    wait_quiet(100);
    foreach (order_ports[i])
      for (int c = 0; c < CLASSES; c++)
        if (model.served[order_ports[i] * CLASSES + c] != 1)
          fail($sformatf("queue %0d: %0d commands for one update and one grant", order_ports[i] * CLASSES + c,
                         model.served[order_ports[i] * CLASSES + c]));

    // The same with the port lane busy on a grant to the next port, so that
    // the update takes the record lane. Four queues at a time keep each lane
    // free for the second grant.
    $display("[%0d] hazards: backlog update on the record lane and grant to one queue", cycle);
    for (int offset = 1; offset < 4; offset++)
      for (int group = 0; group < 4; group++) begin
        wait_lanes_empty();
        wait_cycles(10);
        for (int i = 4 * group; i < 4 * group + 4; i++) begin
          offer_grant((order_ports[i] + 1) * CLASSES + offset + 3, 50, i % 4);
          offer_update(order_ports[i] * CLASSES + offset + 3, i % 4);
        end
        wait_cycles(offset);
        for (int i = 4 * group; i < 4 * group + 4; i++)
          offer_grant(order_ports[i] * CLASSES + offset + 3, 300 + i, i % 4);
      end
    wait_quiet(100);
    foreach (order_ports[i])
      for (int c = 4; c < 7; c++)
        if (model.served[order_ports[i] * CLASSES + c] != 2)
          fail($sformatf("queue %0d: %0d commands for one update and one grant behind another grant",
                         order_ports[i] * CLASSES + c, model.served[order_ports[i] * CLASSES + c] - 1));

    // Two backlog updates to a queue that holds credit, one to three cycles apart
    $display("[%0d] hazards: two backlog updates to one queue a few cycles apart", cycle);
    for (int gap = 1; gap < 4; gap++) begin
      foreach (order_ports[i])
        offer_grant(order_ports[i] * CLASSES + gap, 300 + i, i % 4);
      wait_quiet(60);
      foreach (order_ports[i])
        offer_update(order_ports[i] * CLASSES + gap, i % 4);
      wait_cycles(gap);
      foreach (order_ports[i])
        offer_update(order_ports[i] * CLASSES + gap, (i + 1) % 4);
      wait_quiet(60);
      foreach (order_ports[i])
        if (model.served[order_ports[i] * CLASSES + gap] != 2)
          fail($sformatf("queue %0d: %0d commands for one grant and two close updates",
                         order_ports[i] * CLASSES + gap, model.served[order_ports[i] * CLASSES + gap] - 1));
    end

    // Back-to-back grants to one queue
    $display("[%0d] hazards: back-to-back grants to one queue", cycle);
    foreach (pair_ports[i]) begin
      queue = pair_ports[i] * CLASSES + $urandom_range(CLASSES - 1);
      offer_update(queue);
      wait_lanes_empty();
      wait_cycles(30);
      lane = $urandom_range(3);
      offer_grant(queue, 100 + i, lane);
      offer_grant(queue, 1000 + i, i % 2 ? (lane + 1) % 4 : lane);
      wait_lanes_empty();
      wait_cycles(3);
    end
    wait_quiet(100);

    // A grant and a pop of one queue in consecutive cycles
    $display("[%0d] hazards: grant against the pop of one queue", cycle);
    foreach (pop_ports[i]) begin
      queue = pop_ports[i] * CLASSES + i % CLASSES;
      served = model.served[queue];
      offer_update(queue);
      offer_grant(queue, 100);
      while (model.served[queue] == served)
        @(posedge clk);
      offer_update(queue);
      offer_grant(queue, 100);
      target = model.next_eligible[pop_ports[i]] + model.origin + (i - 12);
      while (cycle < target)
        @(posedge clk);
      offer_grant(queue, 7 + i);
      wait_quiet(60);
    end

    // Back-to-back commands on one fast port
    $display("[%0d] hazards: back-to-back commands on fast ports", cycle);
    for (int round = 0; round < 3; round++) begin
      foreach (fast_ports[i])
        for (int c = 0; c < CLASSES; c++)
          offer_update(fast_ports[i] * CLASSES + c);
      wait_lanes_empty();
      wait_cycles(20);
      foreach (fast_ports[i])
        for (int c = 0; c < CLASSES; c++)
          offer_grant(fast_ports[i] * CLASSES + c, 16);
      wait_quiet(100);
    end

    // Credit saturates at 2^24 - 1, which 32 full budgets and 31 bytes spend
    queue = pair_ports[0] * CLASSES + 7;
    served = model.served[queue];
    $display("[%0d] hazards: 40 grants of 524287 bytes to queue %0d", cycle, queue);
    for (int i = 0; i < 40; i++)
      offer_grant(queue, 524287);
    wait_lanes_empty();
    wait_cycles(300);
    for (int i = 0; i < 34; i++) begin
      offer_update(queue);
      wait_quiet(20);
    end
    wait_quiet(100);
    if (model.served[queue] != served + 33)
      fail($sformatf("queue %0d: %0d commands from a saturated balance, expected 33", queue,
                     model.served[queue] - served));

    // Each command clears the has-data flag
    $display("[%0d] hazards: a second grant without a new update", cycle);
    foreach (flag_ports[i]) begin
      queue = flag_ports[i] * CLASSES + 2;
      served = model.served[queue];
      offer_update(queue);
      offer_grant(queue, 300);
      wait_quiet(100);
      offer_grant(queue, 200);
      wait_quiet(300);
      if (model.served[queue] != served + 1)
        fail($sformatf("queue %0d: %0d commands for one update", queue, model.served[queue] - served));
      offer_update(queue);
      wait_quiet(100);
      if (model.served[queue] != served + 2)
        fail($sformatf("queue %0d: no command after its second update", queue));
    end

    drain_and_check();
  endtask

  // Merge throughput and fairness between slices
  task automatic test_merge();
    int     ports[$];
    longint rates[$];
    longint length = 2000;
    longint figure;
    longint share;
    int     column_bases[4] = '{128, 192, 640, 704};
    longint burst_cycles;
    longint burst_commands;
    longint commands_before;
    longint first;
    int     port;
    int     wake_queues[$];
    longint wake_served[int];

    start_up();
    for (int j = 0; j < 64; j++)
      foreach (column_bases[b]) begin
        ports.push_back(column_bases[b] + j);
        rates.push_back(0);
      end
    write_rates(ports, rates);

    // Grant bursts to backlogged queues, which every pipeline drains at one command a cycle
    $display("[%0d] merge: grant bursts to one column (slices 1 and 5)", cycle);
    burst_cycles = 0;
    burst_commands = 0;
    for (int c = 0; c < CLASSES; c += 2) begin
      foreach (ports[i])
        offer_update(ports[i] * CLASSES + c, i % 4);
      wait_lanes_empty();
      wait_cycles(40);
      commands_before = total_commands;
      foreach (ports[i]) begin
        mark_busy(ports[i] * CLASSES + c);
        offer_grant(ports[i] * CLASSES + c, 64 + $urandom_range(1000), i % 4);
      end
      while (total_commands == commands_before)
        @(posedge clk);
      first = cycle;
      wait_served(2000);
      burst_cycles += last_command_cycle - first + 1;
      burst_commands += total_commands - commands_before;
    end
    figure = burst_commands * 1000 / burst_cycles;
    $display("[%0d] merge: one column gives %0d commands per 1000 cycles in its bursts", cycle, figure);
    if (figure < THROUGHPUT_LIMIT)
      fail($sformatf("one column: %0d commands per 1000 cycles, below %0d", figure, THROUGHPUT_LIMIT));

    // Steady traffic to the column, half to each slice
    source_slices = 8'h22;
    source_on = 1;
    wait_cycles(200);
    open_window(length);
    wait_cycles(int'(length) + 1);
    source_on = 0;
    $display("[%0d] merge: steady traffic, slice 1 %0d and slice 5 %0d commands", cycle, slice_commands[1],
             slice_commands[5]);
    for (int s = 1; s < 8; s += 4) begin
      share = slice_commands[s] * 100 / window_commands;
      if (share < 45 || share > 55)
        fail($sformatf("one column: slice %0d has %0d%% of the commands", s, share));
    end
    wait_served();

    $display("[%0d] merge: three slices (0, 1 and 5) with the dequeue pins ready half the time", cycle);
    ports.delete();
    rates.delete();
    for (int p = 0; p < 128; p++) begin
      ports.push_back(p);
      rates.push_back(0);
    end
    write_rates(ports, rates);
    source_slices = 8'h23;
    deq_ready_percent = 50;
    source_on = 1;
    wait_cycles(600);
    open_window(length);
    wait_cycles(int'(length) + 1);
    source_on = 0;
    figure = window_commands * 1000 / length;
    $display("[%0d] merge: %0d commands per 1000 cycles (slice 0 %0d, slice 1 %0d, slice 5 %0d)", cycle, figure,
             slice_commands[0], slice_commands[1], slice_commands[5]);
    if (figure < 1900)
      fail($sformatf("three slices: %0d commands per 1000 cycles at half-ready pins, below 1900", figure));
    foreach (slice_commands[s])
      if (s == 0 || s == 1 || s == 5) begin
        share = slice_commands[s] * 1000 / window_commands;
        if (share < 293 || share > 373)
          fail($sformatf("three slices: slice %0d has %0d per mille of the commands", s, share));
      end
    deq_ready_percent = 100;
    source_slices = 8'hFF;
    wait_served();

    // Hold the dequeue pins not ready until every buffer on the way back to
    // four pipelines is full
    $display("[%0d] merge: dequeue pins not ready while four pipelines fill their buffers", cycle);
    ports.delete();
    rates.delete();
    for (int s = 3; s < 8; s += 4)
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 3; j++) begin
          ports.push_back(s * 128 + 64 * p + j);
          rates.push_back(0);
        end
    write_rates(ports, rates);
    deq_ready_mask = 4'h0;
    commands_before = total_commands;
    foreach (ports[i])
      for (int c = 0; c < CLASSES; c++) begin
        mark_busy(ports[i] * CLASSES + c);
        offer_update(ports[i] * CLASSES + c, i % 4);
        offer_grant(ports[i] * CLASSES + c, 100 + 8 * i + c, (i + c) % 4);
      end
    wait_lanes_empty();
    wait_cycles(300);
    if (total_commands != commands_before)
      fail("merge: commands taken while the dequeue pins were not ready");
    deq_ready_mask = 4'hF;
    wait_served(2000);
    $display("[%0d] merge: %0d commands after the pins became ready", cycle, total_commands - commands_before);

    // Give credit first, then send the updates with the dequeue pins not
    // ready. Every pipeline gets more updates than its buffers take, so the
    // updates that make a queue ready pile up behind the full merge.
    $display("[%0d] merge: updates to credited queues in every pipeline while the pins are not ready", cycle);
    ports.delete();
    rates.delete();
    wake_queues.delete();
    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 2; p++)
        for (int j = 12; j < 17; j++) begin
          port = s * 128 + 64 * p + j;
          if (!(model.rate_valid[port] && model.rate[port] == 0)) begin
            ports.push_back(port);
            rates.push_back(0);
          end
          for (int c = 0; c < CLASSES; c++)
            if (model.credit_total(port * CLASSES + c) == 0 && !model.fresh_update(port * CLASSES + c))
              wake_queues.push_back(port * CLASSES + c);
        end
    write_rates(ports, rates);
    foreach (wake_queues[i])
      offer_grant(wake_queues[i], 60 + i % 500, i % 4);
    wait_lanes_empty();
    wait_cycles(100);

    deq_ready_mask = 4'h0;
    commands_before = total_commands;
    foreach (wake_queues[i]) begin
      wake_served[i] = model.served[wake_queues[i]];
      mark_busy(wake_queues[i]);
      offer_update(wake_queues[i], (i + 1) % 4);
    end
    wait_cycles(400);
    if (total_commands != commands_before)
      fail("merge: commands taken while the dequeue pins were not ready");
    deq_ready_mask = 4'hF;
    wait_served(3000);
    wait_quiet(100);
    foreach (wake_queues[i])
      if (model.served[wake_queues[i]] != wake_served[i] + 1)
        fail($sformatf("queue %0d: %0d commands for one grant and one update sent behind full buffers",
                       wake_queues[i], model.served[wake_queues[i]] - wake_served[i]));
    $display("[%0d] merge: %0d queues served once after the pins became ready", cycle, wake_queues.size());
    drain_and_check();
  endtask

  // Slow ports, wheel horizon and idle ports
  task automatic test_horizon();
    int     granularities[4] = '{0, 3, 8, 15};
    int     ports[$];
    longint rates[$];
    longint start;
    longint due[16];
    longint worst;

    start_up();
    late_bound = 64;
    foreach (granularities[i]) begin
      $display("[%0d] horizon: granularity %0d, large budgets on slow ports", cycle, granularities[i]);
      write_granularity(granularities[i]);
      ports.delete();
      rates.delete();
      for (int k = 0; k < 4; k++) begin
        ports.push_back(((2 * i + k) % 8) * 128 + 16 * i + k);
        rates.push_back(1);
      end
      write_rates(ports, rates);
      foreach (ports[k])
        for (int c = 0; c < 3; c++) begin
          offer_update(ports[k] * CLASSES + c);
          offer_grant(ports[k] * CLASSES + c, 250000 + 1000 * c);
        end
      if (granularities[i] == 8) begin
        offer_update(ports[0] * CLASSES + 5);
        offer_grant(ports[0] * CLASSES + 5, 524287);
        offer_grant(ports[0] * CLASSES + 5, 524287);
      end
      wait_quiet(1100);
    end
    late_bound = 0;

    // Going from granularity 15 to 0 leaves the served slot thousands of
    // slots behind the time base, and every wheel must catch up at once. The
    // queues of the slow ports above wait on their own wheels.
    ports.delete();
    rates.delete();
    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 2; p++) begin
        ports.push_back(s * 128 + (p ? 100 : 60));
        rates.push_back(64);
      end
    write_rates(ports, rates);
    $display("[%0d] horizon: granularity 15 to 0, then one port in each pipeline with a class due %0d cycles later",
             cycle, command_cost(100, 64));
    write_granularity(0);
    foreach (ports[k])
      for (int c = 1; c < 3; c++) begin
        offer_update(ports[k] * CLASSES + c);
        offer_grant(ports[k] * CLASSES + c, 100);
      end
    foreach (ports[k])
      due[k] = -1;
    start = cycle;
    while (cycle - start < 1000) begin
      @(posedge clk);
      foreach (ports[k])
        if (due[k] < 0 && model.port_commands[ports[k]] == 1)
          due[k] = model.next_eligible[ports[k]];
    end
    worst = 0;
    foreach (ports[k])
      if (model.port_commands[ports[k]] != 2)
        fail($sformatf("port %0d: %0d commands after the granularity change, expected 2", ports[k],
                       model.port_commands[ports[k]]));
      else if (model.last_time[ports[k]] - due[k] > worst)
        worst = model.last_time[ports[k]] - due[k];
    $display("[%0d] horizon: second classes served up to %0d cycles after they were due", cycle, worst);
    if (worst > 64)
      fail($sformatf("a second class served %0d cycles after it was due, after the granularity change", worst));
    write_granularity(4);

    // The wrap of the 32-bit time base lies 2^32 cycles away, out of reach here
    $display("[%0d] horizon: time-base wrap not reached; idle ports rely on the scrub", cycle);
    drain_and_check();
  endtask

  // Inserts into the served slot while it is walked, and a lagging wheel
  task automatic test_wheel();
    int     granularities[2] = '{0, 4};
    int     ports[$];
    longint rates[$];
    int     long_port = 5 * 128 + 10;

    start_up();

    // A cost of 32,800 cycles, above 2^15, runs beside the rest of the run.
    // The port's second class is due only at the end.
    $display("[%0d] wheel: port %0d charged %0d cycles", cycle, long_port, command_cost(8200, 1024));
    write_rate(long_port, 1024);
    offer_update(long_port * CLASSES);
    offer_grant(long_port * CLASSES, 8200);
    wait_quiet(50);
    offer_update(long_port * CLASSES + 1);
    offer_grant(long_port * CLASSES + 1, 100);

    // Costs under a slot keep every insert in the slot being walked
    $display("[%0d] wheel: inserts into the due slot while it is popped", cycle);
    for (int i = 0; i < 16; i++) begin
      ports.push_back(2 * 128 + 64 + i);
      rates.push_back(4 * (6 + i % 7));
    end
    write_rates(ports, rates);
    refill_credit = 64;
    foreach (ports[i])
      for (int c = 0; c < CLASSES; c++) begin
        offer_update(ports[i] * CLASSES + c);
        offer_grant(ports[i] * CLASSES + c, 64);
      end
    refill_on = 1;
    wait_cycles(400);
    late_bound = 1024;
    wait_cycles(800);
    late_bound = 0;
    refill_on = 0;
    wait_quiet(200);
    void'(model.check_idle(cycle));
    $display("[%0d] wheel: %0d errors so far", cycle, model.errors);

    // One pipeline of 64 ports, costs from 128 to 1136 cycles, so the walks
    // lag and at granularity 0 most times lie beyond the horizon. A queue that
    // waits a turn of the wheel breaks the late bound of a quarter turn.
    ports.delete();
    rates.delete();
    for (int p = 0; p < 64; p++) begin
      ports.push_back(3 * 128 + p);
      rates.push_back(512 + 64 * p);
    end
    write_rates(ports, rates);
    foreach (granularities[i]) begin
      $display("[%0d] wheel: granularity %0d, 64 ports of one pipeline backlogged", cycle, granularities[i]);
      write_granularity(granularities[i]);
      foreach (ports[k])
        for (int c = 0; c < CLASSES; c++) begin
          offer_update(ports[k] * CLASSES + c);
          offer_grant(ports[k] * CLASSES + c, 64);
        end
      refill_on = 1;
      wait_cycles(1500);
      late_bound = (64 << granularities[i]) > 128 ? (64 << granularities[i]) : 128;
      wait_cycles(2000);
      late_bound = 0;
      refill_on = 0;
      wait_quiet(1200);
      $display("[%0d] wheel: %0d errors so far, %0d of them late commands", cycle, model.errors, late_failures);
    end
    write_granularity(4);
    drain_and_check();
  endtask

  // Idle ports, rounded-up costs, and costs at the horizon and at saturation
  task automatic test_shaper();
    int     ports[$];
    longint rates[$];
    int     small_rates[5] = '{1, 100, 255, 257, 383};
    int     edge_port = 6 * 128 + 40;
    int     full_port = PORTS - 1;
    int     turn_port = 5 * 128 + 9;
    longint start;
    longint due[14];

    start_up();
    late_bound = 64;

    // A port idle since reset may not burst above its rate
    $display("[%0d] shaper: ports idle for %0d cycles", cycle, cycle - release_cycle);
    for (int k = 0; k < 4; k++) begin
      ports.push_back(k * 256 + 200);
      rates.push_back(16);
    end
    write_rates(ports, rates);
    for (int round = 0; round < 2; round++) begin
      foreach (ports[k])
        for (int c = 0; c < 4; c++) begin
          offer_update(ports[k] * CLASSES + c);
          offer_grant(ports[k] * CLASSES + c, 320);
        end
      wait_quiet(200);
      wait_cycles(2000);
    end

    // Budgets of a few bytes still cost a cycle or more
    $display("[%0d] shaper: budgets of 1 to 8 bytes", cycle);
    ports.delete();
    rates.delete();
    foreach (small_rates[i]) begin
      ports.push_back(i * 128 + 77);
      rates.push_back(small_rates[i]);
    end
    write_rates(ports, rates);
    for (int round = 0; round < 3; round++) begin
      foreach (ports[k])
        for (int c = 0; c < CLASSES; c++) begin
          offer_update(ports[k] * CLASSES + c);
          offer_grant(ports[k] * CLASSES + c, 1 + (c + round) % 8);
        end
      wait_quiet(100);
    end

    // A cost just beyond the horizon of 4,080 cycles
    $display("[%0d] shaper: cost of 4,102 cycles on port %0d", cycle, edge_port);
    write_rate(edge_port, 700);
    for (int c = 0; c < 3; c++) begin
      offer_update(edge_port * CLASSES + c);
      offer_grant(edge_port * CLASSES + c, 1500);
    end

    // The largest cost saturates, so the port's second class waits
    $display("[%0d] shaper: saturated cost on port %0d", cycle, full_port);
    write_rate(full_port, 24'hFF_FFFF);
    offer_update(full_port * CLASSES);
    offer_grant(full_port * CLASSES, 524287);
    wait_quiet(100);
    offer_update(full_port * CLASSES + 1);
    offer_grant(full_port * CLASSES + 1, 10);
    wait_cycles(9000);
    late_bound = 0;
    if (model.served[edge_port * CLASSES + 2] != 1)
      fail($sformatf("port %0d: third class not served after two costs of 4,102 cycles", edge_port));
    if (model.served[full_port * CLASSES + 1] != 0)
      fail($sformatf("port %0d: served again after a saturated cost", full_port));

    // Classes that waited for a valid rate are served in turn, and a class
    // that comes back after its command waits for all of them
    $display("[%0d] shaper: eight classes wait for the rate of port %0d", cycle, turn_port);
    write_rate(turn_port, 768, 0);
    for (int c = 0; c < CLASSES; c++) begin
      offer_update(turn_port * CLASSES + c);
      offer_grant(turn_port * CLASSES + c, 100);
    end
    wait_quiet(200);
    write_rate(turn_port, 768, 1);
    while (model.port_commands[turn_port] == 0)
      @(posedge clk);
    for (int c = 0; c < CLASSES; c++)
      if (model.served[turn_port * CLASSES + c] != 0) begin
        offer_update(turn_port * CLASSES + c);
        offer_grant(turn_port * CLASSES + c, 100);
      end
    wait_cycles(3200);
    if (model.port_commands[turn_port] != 9)
      fail($sformatf("port %0d: %0d commands for nine backlogged classes", turn_port,
                     model.port_commands[turn_port]));

    // The waiting class lies 1 to 7 classes after the served one, and the
    // classes between hold credit without data. Skipping to one of them
    // would charge its credit to the port. Each distance is tried in two
    // pipelines.
    $display("[%0d] shaper: a waiting class 1 to 7 classes after the served one", cycle);
    ports.delete();
    rates.delete();
    for (int i = 0; i < 14; i++) begin
      ports.push_back(i < 7 ? 3 * 128 + 20 + i : ((i + 4) % 8) * 128 + 84 + i);
      rates.push_back(256);
    end
    write_rates(ports, rates, 0);
    foreach (ports[i])
      for (int c = 0; c < CLASSES; c++) begin
        offer_grant(ports[i] * CLASSES + c, (c == 0 || c == i % 7 + 1) ? 100 : 400);
        if (c == 0 || c == i % 7 + 1)
          offer_update(ports[i] * CLASSES + c);
      end
    wait_quiet(100);
    foreach (ports[i])
      due[i] = -1;
    fork
      write_rates(ports, rates, 1);
      begin
        start = cycle;
        while (cycle - start < 2000) begin
          @(posedge clk);
          foreach (ports[i])
            if (due[i] < 0 && model.port_commands[ports[i]] == 1)
              due[i] = model.next_eligible[ports[i]];
        end
      end
    join
    foreach (ports[i])
      if (model.served[ports[i] * CLASSES + i % 7 + 1] != 1)
        fail($sformatf("port %0d: class %0d not served after class 0", ports[i], i % 7 + 1));
      else if (model.last_time[ports[i]] > due[i] + 64)
        fail($sformatf("port %0d: class %0d served at time %0d, %0d cycles after it was due", ports[i], i % 7 + 1,
                       model.last_time[ports[i]], model.last_time[ports[i]] - due[i]));
    foreach (rates[d])
      rates[d] = 0;
    write_rates(ports, rates, 1);
    drain_and_check(40, 0, full_port * CLASSES - 1);
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  function automatic void finish_bench();
    $display("[%0d] %s: %0d commands, %0d errors", cycle, test_name, model.commands, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("%0d scoreboard errors", model.errors);
    end
    $finish(0);
  endfunction

  initial begin
    model = new("scoreboard");
    cycle = 0;
    last_command_cycle = 0;
    watchdog_cycles = 150000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("%s: seed %0d, clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, period_ns, fab_period_ns);

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "config":   test_config();
      // The design description lists twelve runs, the most that sign-off
      // takes, so the fabric reset sweep also runs at the end of resets.
      "resets": begin
        test_resets();
        test_fabric_reset();
        test_status_after_fabric_reset();
      end
      "fabric_reset": test_fabric_reset();
      "bist":     test_bist();
      "shift":    test_shift();
      "classes":  test_classes();
      "hazards":  test_hazards();
      "merge":    test_merge();
      "horizon":  test_horizon();
      "wheel":    test_wheel();
      "shaper":   test_shaper();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
