// Scheduler slice testbench

`timescale 1ns/1ps

module voqs_slice_tb;

  import voqs_model_pkg::*;

  localparam int SLICE_ID = 5;
  localparam int LOCAL_PORTS = 128;
  localparam int INGRESS_CREDITS = 16;
  localparam int MERGE_CREDITS = 8;
  localparam int BURST_LIMIT = 95;
  localparam int BIST_MIN_CYCLES = 256;

  // The slice gets 14 of the specification's 18 cycles of idle-grant latency.
  // The spine register before it and the merge FIFO, merge and east port
  // register after it take the other four.
  localparam int LATENCY_LIMIT = 14;

  // Full rate is four commands a cycle shared by eight slices
  localparam int SHARE_PER_KCYCLE = 500;
  localparam int THROUGHPUT_PCT = 95;

  // A configuration request goes ahead of waiting pops and grants, so it
  // waits only for the events already in flight on its own port
  localparam int CFG_ANSWER_LIMIT = 24;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int  SHIFT_CYCLES = 4600;
  localparam int  SHIFT_FILL_CYCLES = 4000;

  real  period_ns = 0.851;
  bit   shift_clock = 0;
  bit   clock_on = 0;
  logic clk = 0;

  logic          rst_n;
  logic [3:0]    grant_valid;
  logic [127:0]  grant_data;
  logic [3:0]    grant_credit;
  logic [3:0]    backlog_valid;
  logic [127:0]  backlog_data;
  logic [3:0]    backlog_credit;
  logic [1:0]    deq_valid;
  logic [95:0]   deq_data;
  logic [1:0]    deq_credit;
  logic          cfg_valid;
  logic          cfg_write;
  logic [6:0]    cfg_port;
  logic [31:0]   cfg_wdata;
  logic          cfg_rvalid;
  logic [31:0]   cfg_rdata;
  logic [3:0]    cfg_granularity;
  logic [31:0]   time_now;
  logic          bist_req;
  logic          bist_start;
  logic          slice_idle;
  logic          slice_ready;
  logic          bist_done;
  logic [9:0]    bist_fail;
  logic          test_mode;
  logic          scan_en;
  logic [1:0]    scan_in;
  logic [1:0]    scan_out;

  voqs_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'(SLICE_ID)),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .grant_credit    (grant_credit),
    .backlog_valid   (backlog_valid),
    .backlog_data    (backlog_data),
    .backlog_credit  (backlog_credit),
    .deq_valid       (deq_valid),
    .deq_data        (deq_data),
    .deq_credit      (deq_credit),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_port        (cfg_port),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_granularity (cfg_granularity),
    .time_now        (time_now),
    .bist_req        (bist_req),
    .bist_start      (bist_start),
    .slice_idle      (slice_idle),
    .slice_ready     (slice_ready),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  voqs_model model;
  string     test_name;
  int        seed;
  longint    cycle = 0;
  longint    watchdog_cycles = 120000;
  bit        time_running;
  bit        trace;

  initial trace = $test$plusargs("trace");

  // The functional clock, or the shift clock while shift_clock is set. A
  // stopped clock finishes its high phase and stays low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((shift_clock ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      if (clock_on || clk)
        clk = !clk;
    end
  end

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // ---------------------------------------------------------------
  // Lanes toward the slice, as the top steers them
  // ---------------------------------------------------------------

  logic [31:0] grant_pending [2][$];
  logic [31:0] backlog_pending [2][$];
  int          grant_credits [2] = '{INGRESS_CREDITS, INGRESS_CREDITS};
  int          backlog_credits [2] = '{INGRESS_CREDITS, INGRESS_CREDITS};
  logic [47:0] merge_fifo [2][$];
  int          merge_drain_percent = 100;
  longint      total_commands = 0;
  longint      last_command_cycle = 0;
  longint      pipeline_commands [2] = '{0, 0};

  // Share of the free lanes that carry other slices' items
  int          foreign_percent = 0;

  // Cycle at which each queue's last grant was driven and its last command seen
  longint      grant_driven [int];
  longint      command_seen [int];

  // Reset tracking, in clk edges since rst_n fell
  localparam int RESET_EDGES = 4;
  int          reset_edges = 0;
  bit          outputs_live = 0;

  // No output is judged while the chains shift
  bit          shifting = 0;

  // Closed loop: a new update, and a grant if refill_on, for every command
  bit          update_on_command = 0;
  bit          refill_on = 0;
  longint      refill_credit = 64;

  // Workload source: one grant every other cycle to a queue without one
  bit          source_on = 0;
  bit          source_phase = 0;
  bit          granted [1024];
  int          granted_count = 0;
  longint      source_credit_low = 64;
  longint      source_credit_high = 1500;

  // Measurement window
  bit          window_open = 0;
  longint      window_commands = 0;
  longint      window_grants = 0;

  // Bound on how late a port is served once it is due, 0 when off
  longint      late_bound = 0;
  longint      worst_late = 0;

  // Longest wait for a configuration answer
  int          worst_cfg_wait = 0;

  function automatic int local_queue(int port, int class_id);
    return SLICE_ID * 1024 + port * CLASSES + class_id;
  endfunction

  function automatic void offer_grant(int queue, longint credit);
    grant_pending[(queue >> 9) & 1].push_back(make_item(queue, credit));
  endfunction

  function automatic void offer_update(int queue);
    backlog_pending[(queue >> 9) & 1].push_back(make_item(queue, 0));
  endfunction

  function automatic bit lanes_empty();
    for (int p = 0; p < 2; p++)
      if (grant_pending[p].size() != 0 || backlog_pending[p].size() != 0)
        return 0;
    return 1;
  endfunction

  // An item for one of the other seven slices
  function automatic logic [31:0] foreign_item();
    int slice;
    slice = (SLICE_ID + 1 + $urandom_range(6)) % 8;
    return make_item(slice * 1024 + $urandom_range(1023), $urandom_range(2047));
  endfunction

  // A port waiting only on its own next-eligible time is served soon after it
  function automatic void check_late(logic [47:0] command, longint seen);
    int     port;
    longint decided;
    longint due;
    longint since;
    longint earliest;
    if (late_bound == 0)
      return;
    port = command_queue(command) >> 3;
    decided = model.unwrap(command_stamp(command), seen);
    earliest = -1;
    for (int c = 0; c < CLASSES; c++) begin
      since = model.ready_since(port * CLASSES + c);
      if (since >= 0 && (earliest < 0 || since < earliest))
        earliest = since;
    end
    if (earliest < 0)
      return;
    due = earliest - model.origin;
    if (model.next_eligible[port] > due)
      due = model.next_eligible[port];
    if (decided - due > worst_late)
      worst_late = decided - due;
    if (decided > due + late_bound)
      fail($sformatf("port %0d: served at time %0d, %0d cycles after it was due at %0d", port, decided,
                     decided - due, due));
  endfunction

  always @(posedge clk) begin
    logic [47:0] command;
    int          queue;
    int          lane;
    int          offset;
    int          slot;
    logic [3:0]  lane_used;
    logic [31:0] lane_item [4];

    cycle = cycle + 1;
    if (time_running)
      time_now <= time_now + 1;

    if (!shifting) begin
      // Judge no output until the reset has acted. The outputs keep their
      // power-up contents for three edges after rst_n falls, and the slice's
      // own input register adds a fourth.
      if (rst_n !== 1'b1)
        reset_edges++;
      else
        reset_edges = 0;
      if (reset_edges > RESET_EDGES) begin
        outputs_live = 1;
        if (deq_valid !== 2'b00 || slice_ready !== 1'b0)
          fail($sformatf("cycle %0d: in reset deq_valid %b slice_ready %b", cycle, deq_valid, slice_ready));
      end

      // Credits back from the ingress FIFOs
      for (int p = 0; p < 2; p++) begin
        if (!outputs_live)
          continue;
        grant_credits[p] += int'(grant_credit[2*p]) + int'(grant_credit[2*p+1]);
        backlog_credits[p] += int'(backlog_credit[2*p]) + int'(backlog_credit[2*p+1]);
        if (grant_credits[p] > INGRESS_CREDITS || backlog_credits[p] > INGRESS_CREDITS)
          fail($sformatf("cycle %0d: pipeline %0d returned more ingress credits than it was given", cycle, p));
      end

      // Commands into the merge FIFOs, one taken a cycle
      deq_credit <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        if (outputs_live && deq_valid[p] === 1'b1) begin
          command = deq_data[48*p +: 48];
          queue = command_queue(command);
          if (((queue >> 9) & 1) != p || (queue >> 10) != SLICE_ID)
            fail($sformatf("cycle %0d: pipeline %0d gave a command for queue %0d", cycle, p, queue));
          if (merge_fifo[p].size() >= MERGE_CREDITS)
            fail($sformatf("cycle %0d: pipeline %0d pushed a command without a merge credit", cycle, p));
          merge_fifo[p].push_back(command);
          if (trace)
            $display("[%0d] command queue %0d budget %0d stamp %0d", cycle, queue, command_budget(command),
                     command_stamp(command));
          check_late(command, cycle);
          model.command(command, cycle);
          total_commands++;
          pipeline_commands[p]++;
          last_command_cycle = cycle;
          command_seen[queue] = cycle;
          if (window_open)
            window_commands++;
          if ((queue >> 10) == SLICE_ID && granted[queue & 1023]) begin
            granted[queue & 1023] = 0;
            granted_count--;
          end
          if (update_on_command || refill_on)
            offer_update(queue);
          if (refill_on)
            offer_grant(queue, refill_credit);
        end
        if (merge_fifo[p].size() != 0 && $urandom_range(99) < merge_drain_percent) begin
          void'(merge_fifo[p].pop_front());
          deq_credit[p] <= 1'b1;
        end
      end

      // Two lanes a pipeline, within its credits, from a random first lane.
      // Free lanes may carry other slices' items. The model takes the items
      // in lane order, the order in which the slice takes two items of one
      // pipeline in one cycle.
      grant_valid <= 4'b0;
      backlog_valid <= 4'b0;
      if (rst_n && slice_ready === 1'b1) begin
        offset = $urandom_range(3);
        lane_used = '0;
        lane = 0;
        for (int p = 0; p < 2; p++)
          for (int n = 0; n < 2; n++)
            if (grant_pending[p].size() != 0 && grant_credits[p] > 0) begin
              slot = (lane + offset) % 4;
              lane_used[slot] = 1'b1;
              lane_item[slot] = grant_pending[p].pop_front();
              grant_credits[p]--;
              lane++;
            end
        for (int k = 0; k < 4; k++)
          if (lane_used[k]) begin
            queue = int'(lane_item[k][31:19]);
            grant_valid[k] <= 1'b1;
            grant_data[32*k +: 32] <= lane_item[k];
            model.grant(queue, longint'(lane_item[k][18:0]), cycle);
            grant_driven[queue] = cycle;
            if (window_open)
              window_grants++;
          end
          else if ($urandom_range(99) < foreign_percent) begin
            grant_valid[k] <= 1'b1;
            grant_data[32*k +: 32] <= foreign_item();
          end

        offset = $urandom_range(3);
        lane_used = '0;
        lane = 0;
        for (int p = 0; p < 2; p++)
          for (int n = 0; n < 2; n++)
            if (backlog_pending[p].size() != 0 && backlog_credits[p] > 0) begin
              slot = (lane + offset) % 4;
              lane_used[slot] = 1'b1;
              lane_item[slot] = backlog_pending[p].pop_front();
              backlog_credits[p]--;
              lane++;
            end
        for (int k = 0; k < 4; k++)
          if (lane_used[k]) begin
            backlog_valid[k] <= 1'b1;
            backlog_data[32*k +: 32] <= lane_item[k];
            model.update(int'(lane_item[k][31:19]), cycle);
          end
          else if ($urandom_range(99) < foreign_percent) begin
            backlog_valid[k] <= 1'b1;
            backlog_data[32*k +: 32] <= foreign_item();
          end
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", test_name, cycle));
      finish_bench();
    end
  end

  // Offer a grant every other cycle to a queue of a valid port that has none
  always @(posedge clk) begin
    int queue;
    source_phase = !source_phase;
    if (source_on && source_phase) begin
      queue = -1;
      for (int tries = 0; tries < 32 && queue < 0; tries++) begin
        queue = $urandom_range(1023);
        if (granted[queue] || !model.rate_valid[SLICE_ID * LOCAL_PORTS + (queue >> 3)])
          queue = -1;
      end
      if (queue >= 0) begin
        granted[queue] = 1;
        granted_count++;
        offer_grant(SLICE_ID * 1024 + queue,
                    source_credit_low + $urandom_range(int'(source_credit_high - source_credit_low)));
      end
    end
  end

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int quiet = 200, int timeout = 40000);
    longint start = cycle;
    longint empty;
    while (!lanes_empty() && cycle - start < timeout)
      @(posedge clk);
    empty = cycle;
    while ((cycle - last_command_cycle < quiet || cycle - empty < quiet) && cycle - start < timeout)
      @(posedge clk);
    if (!lanes_empty())
      fail($sformatf("cycle %0d: lanes not taken after %0d cycles", cycle, timeout));
  endtask

  task automatic reset_slice();
    rst_n = 0;
    grant_valid = 0;
    backlog_valid = 0;
    grant_data = 0;
    backlog_data = 0;
    deq_credit = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_port = 0;
    cfg_wdata = 0;
    cfg_granularity = 4;
    bist_req = 0;
    bist_start = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    time_running = 0;
    time_now = 0;
    clock_on = 1;
    wait_cycles(8);
    for (int p = 0; p < 2; p++) begin
      grant_credits[p] = INGRESS_CREDITS;
      backlog_credits[p] = INGRESS_CREDITS;
      merge_fifo[p].delete();
    end
    model.clear(cycle);
    @(negedge clk);
    rst_n = 1;
    time_running = 1;
    model.set_origin(cycle);
    wait_slice_ready();
  endtask

  task automatic wait_slice_ready(int timeout = 3000);
    longint start = cycle;
    while (slice_ready !== 1'b1 && cycle - start < timeout)
      @(posedge clk);
    if (slice_ready !== 1'b1)
      fail($sformatf("slice not ready %0d cycles after reset or BIST", timeout));
    $display("[%0d] slice ready", cycle);
  endtask

  // Configuration bus, one request at a time
  task automatic cfg_access(bit write, int port, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk);
    cfg_valid <= 1;
    cfg_write <= write;
    cfg_port <= 7'(port);
    cfg_wdata <= wdata;
    @(posedge clk);
    cfg_valid <= 0;
    while (cfg_rvalid !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_rvalid !== 1'b1)
      fail($sformatf("cfg %s port %0d: no answer", write ? "write" : "read", port));
    else if (waited > CFG_ANSWER_LIMIT)
      fail($sformatf("cfg %s port %0d: answered after %0d cycles", write ? "write" : "read", port, waited));
    if (waited > worst_cfg_wait)
      worst_cfg_wait = waited;
    rdata = cfg_rdata;
  endtask

  task automatic write_rate(int port, longint rate, bit valid = 1);
    logic [31:0] rdata;
    model.set_rate(SLICE_ID * LOCAL_PORTS + port, rate, valid, cycle);
    cfg_access(1, port, {valid, 7'b0, rate[23:0]}, rdata);
    cfg_access(0, port, 0, rdata);
    if (rdata !== {valid, 7'b0, rate[23:0]})
      fail($sformatf("rate of port %0d reads 0x%08h, written 0x%08h", port, rdata, {valid, 7'b0, rate[23:0]}));
  endtask

  task automatic write_all_rates(longint low, longint high);
    for (int port = 0; port < LOCAL_PORTS; port++)
      write_rate(port, low + $urandom_range(int'(high - low)));
  endtask

  // Write a port's rate again unchanged and read it back, in traffic
  task automatic rewrite_rate(int port, bit read_back = 1);
    logic [31:0] rdata;
    logic [31:0] value;
    value = {model.rate_valid[SLICE_ID * LOCAL_PORTS + port], 7'b0,
             24'(model.rate[SLICE_ID * LOCAL_PORTS + port])};
    cfg_access(1, port, value, rdata);
    if (!read_back)
      return;
    cfg_access(0, port, 0, rdata);
    if (rdata !== value)
      fail($sformatf("rate of port %0d reads 0x%08h after a rewrite of 0x%08h", port, rdata, value));
  endtask

  // Rewrite random ports' rates in the background while traffic runs
  bit rewrites_done = 1;

  task automatic start_rewrites(int count);
    rewrites_done = 0;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          wait_cycles(50 + $urandom_range(200));
          rewrite_rate($urandom_range(LOCAL_PORTS - 1));
        end
        rewrites_done = 1;
      end
    join_none
  endtask

  // Spend all remaining credit, then check that nothing was lost
  task automatic drain_and_check();
    int sent;
    int waiting;
    int low = SLICE_ID * 1024;
    for (int round = 0; round < 40; round++) begin
      wait_quiet(300);
      sent = 0;
      waiting = 0;
      for (int q = low; q < low + 1024; q++)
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
    void'(model.check_idle(cycle, low, low + 1023));
    model.check_drained(low, low + 1023);
    $display("[%0d] drained: %0d commands, %0d grants, %0d updates", cycle, model.commands, model.grants,
             model.updates);
  endtask

  // Give an idle queue one grant and time its command from the grant's
  // transfer edge to the edge that takes the command
  task automatic idle_grant(int queue, longint credit, output longint latency);
    longint served;
    longint start;
    served = model.served[queue];
    offer_update(queue);
    wait_quiet(20);
    offer_grant(queue, credit);
    start = cycle;
    while (model.served[queue] == served && cycle - start < 200)
      @(posedge clk);
    latency = model.served[queue] == served ? -1 : command_seen[queue] - (grant_driven[queue] + 1);
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  // Grant bursts to idle backlogged queues on eligible ports
  task automatic test_burst();
    longint pct;
    longint worst = 100;
    longint first;
    longint commands_before;
    int     queue;

    reset_slice();
    write_all_rates(0, 1);
    for (int trial = 0; trial < 3; trial++) begin
      // The last burst is class 0 on consecutive ports
      for (int port = 0; port < LOCAL_PORTS; port++)
        offer_update(local_queue(port, trial == 2 ? 0 : (port * 3 + trial) % CLASSES));
      wait_quiet(60);

      $display("[%0d] burst %0d: %0d grants%s", cycle, trial, LOCAL_PORTS,
               trial == 2 ? ", class 0 on consecutive ports" : "");
      commands_before = total_commands;
      for (int port = 0; port < LOCAL_PORTS; port++) begin
        offer_grant(local_queue(port, trial == 2 ? 0 : (port * 3 + trial) % CLASSES), 64 + $urandom_range(1400));
        queue = local_queue($urandom_range(LOCAL_PORTS - 1), 4 + trial);
        if (port % 2 == 0)
          offer_update(queue);
      end
      while (total_commands == commands_before)
        @(posedge clk);
      first = cycle;
      while (total_commands - commands_before < LOCAL_PORTS && cycle - first < 2000)
        @(posedge clk);
      pct = (total_commands - commands_before) * 100 / (2 * (cycle - first + 1));
      $display("[%0d] burst %0d: %0d commands in %0d cycles, %0d%% of two a cycle", cycle, trial,
               total_commands - commands_before, cycle - first + 1, pct);
      if (pct < worst)
        worst = pct;
      wait_quiet(100);
    end
    $display("FIGURE burst_drain_pct %0d", worst);
    if (worst < BURST_LIMIT)
      fail($sformatf("burst drain %0d%%, below %0d%%", worst, BURST_LIMIT));

    // Rewrite rates in both pipelines while a burst fills their port lanes
    $display("[%0d] burst: rates rewritten during a burst", cycle);
    for (int port = 0; port < LOCAL_PORTS; port++)
      offer_update(local_queue(port, 5));
    wait_quiet(60);
    for (int port = 0; port < LOCAL_PORTS; port++)
      offer_grant(local_queue(port, 5), 64 + $urandom_range(1400));
    wait_cycles(12);
    for (int k = 0; k < 3; k++) begin
      rewrite_rate(3 + k);
      rewrite_rate(67 + k);
    end
    drain_and_check();
  endtask

  // Forwarding and hazard cases inside one pipeline
  task automatic test_hazards();
    int queue;
    reset_slice();
    for (int port = 0; port < 32; port++)
      write_rate(port, port < 16 ? 0 : 16 * (port - 16));

    $display("[%0d] hazards: back-to-back grants to one queue", cycle);
    for (int port = 0; port < 16; port++) begin
      queue = local_queue(port, port % CLASSES);
      offer_update(queue);
      wait_quiet(20);
      offer_grant(queue, 100 + port);
      offer_grant(queue, 1000 + port);
      wait_quiet(20);
    end

    $display("[%0d] hazards: back-to-back commands on fast ports", cycle);
    for (int round = 0; round < 3; round++) begin
      for (int port = 16; port < 32; port++)
        for (int c = 0; c < CLASSES; c++)
          offer_update(local_queue(port, c));
      wait_quiet(20);
      for (int port = 16; port < 32; port++)
        for (int c = 0; c < CLASSES; c++)
          offer_grant(local_queue(port, c), 16);
      wait_quiet(100);
    end

    $display("[%0d] hazards: a second grant without a new update", cycle);
    queue = local_queue(3, 6);
    offer_update(queue);
    offer_grant(queue, 300);
    wait_quiet(60);
    offer_grant(queue, 200);
    wait_quiet(200);
    if (model.served[queue] != 1)
      fail($sformatf("queue %0d: %0d commands for one update", queue, model.served[queue]));
    drain_and_check();
  endtask

  // Classes of shaped ports in turn
  task automatic test_classes();
    reset_slice();
    for (int port = 0; port < LOCAL_PORTS; port++)
      write_rate(port, 256);
    merge_drain_percent = 25;
    $display("[%0d] classes: every class of every port backlogged, 64 cycles a command, merge taking 25%%", cycle);
    for (int round = 0; round < 3; round++)
      for (int port = 0; port < LOCAL_PORTS; port++)
        for (int c = 0; c < CLASSES; c++) begin
          offer_update(local_queue(port, c));
          offer_grant(local_queue(port, c), 64);
        end
    drain_and_check();
  endtask

  // Slow ports beyond the wheel horizon at several granularities
  task automatic test_horizon();
    int granularities[4] = '{0, 3, 8, 15};
    reset_slice();
    foreach (granularities[i]) begin
      $display("[%0d] horizon: granularity %0d", cycle, granularities[i]);
      cfg_granularity = 4'(granularities[i]);
      for (int k = 0; k < 4; k++) begin
        write_rate(16 * i + 64 * (k % 2) + k, 1);
        for (int c = 0; c < 3; c++) begin
          offer_update(local_queue(16 * i + 64 * (k % 2) + k, c));
          offer_grant(local_queue(16 * i + 64 * (k % 2) + k, c), 200000 + 1000 * c);
        end
      end
      wait_quiet(900);
    end
    cfg_granularity = 4;
    drain_and_check();
  endtask

  // Request BIST, start it once the slice is drained, and wait for the
  // result. With again set, start it a second time as soon as the engine
  // takes a start, two cycles after bist_done rises, while the sweep of the
  // first still runs.
  task automatic run_bist(bit done_before, output longint duration, input bit again = 0);
    longint start;
    longint request_time;
    longint again_duration;
    request_time = time_now;
    bist_req = 1;
    while (!lanes_empty())
      @(posedge clk);
    start = cycle;
    while (slice_idle !== 1'b1 && cycle - start < 2000)
      @(posedge clk);
    if (slice_idle !== 1'b1)
      fail("bist: slice never idle");
    while (merge_fifo[0].size() != 0 || merge_fifo[1].size() != 0)
      @(posedge clk);

    // Check bist_done holds until the start pulse
    for (int wait_count = 0; wait_count < 20; wait_count++) begin
      @(negedge clk);
      if (bist_done !== done_before)
        fail($sformatf("bist: bist_done %b before bist_start, expected %b", bist_done, done_before));
    end
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    start = cycle;
    while (bist_done !== 1'b0 && cycle - start < 4)
      @(posedge clk);
    if (bist_done !== 1'b0)
      fail("bist: bist_start did not clear bist_done");
    while (bist_done !== 1'b1 && cycle - start < 4000)
      @(negedge clk);
    duration = cycle - start;

    // Check the March test and sweep took their time
    if (bist_done !== 1'b1)
      fail("bist: not done in 4000 cycles");
    else if (duration < BIST_MIN_CYCLES)
      fail($sformatf("bist: done after %0d cycles, too soon for March C- and the sweep", duration));
    else if (bist_fail !== 10'b0)
      fail($sformatf("bist: fail bits %b", bist_fail));
    $display("[%0d] bist: done after %0d cycles, fail %b", cycle, duration, bist_fail);

    if (again) begin
      @(negedge clk);
      bist_start = 1;
      @(negedge clk);
      bist_start = 0;
      start = cycle;
      while (bist_done !== 1'b0 && cycle - start < 4)
        @(negedge clk);
      if (bist_done !== 1'b0)
        fail("bist: a start two cycles after bist_done did not clear it");
      while (bist_done !== 1'b1 && cycle - start < 4000)
        @(negedge clk);
      again_duration = cycle - start;
      $display("[%0d] bist: started again at once, done after %0d cycles, fail %b", cycle, again_duration,
               bist_fail);
      if (bist_done !== 1'b1)
        fail("bist: second start not done in 4000 cycles");
      else if (again_duration != duration)
        fail($sformatf("bist: started again at once it took %0d cycles, %0d before", again_duration, duration));
      else if (bist_fail !== 10'b0)
        fail($sformatf("bist: fail bits %b after the second start", bist_fail));
    end

    bist_req = 0;
    wait_slice_ready();
    model.clear(cycle);
    model.sweep_ports(request_time);
  endtask

  // Memory BIST from the top's request
  task automatic test_bist();
    longint start;
    longint latency;
    longint first_cycles;
    longint second_cycles;
    int     stale_port = 101;
    int     wide_ports[2] = '{13, 77};
    reset_slice();
    write_all_rates(0, 4);

    // Push a port's NE far ahead with the largest cost, for the sweep to clear
    write_rate(stale_port, 24'hFF_FFFF);
    idle_grant(local_queue(stale_port, 3), 500000, latency);
    if (latency < 0)
      fail($sformatf("bist: no command on port %0d before BIST", stale_port));

    // A cost of 2^24 + 256 cycles carries out of the low 32 bits of the
    // product (65,538 x 65,535 = 2^32 + 65,534), so each port's second class
    // must wait far beyond this run
    foreach (wide_ports[i]) begin
      $display("[%0d] bist: cost of 2^24 + 256 cycles on port %0d", cycle, wide_ports[i]);
      write_rate(wide_ports[i], 24'h00_FFFF);
      idle_grant(local_queue(wide_ports[i], 0), 65538, latency);
      if (latency < 0)
        fail($sformatf("bist: no command on port %0d", wide_ports[i]));
      offer_update(local_queue(wide_ports[i], 1));
      offer_grant(local_queue(wide_ports[i], 1), 100);
    end
    wait_cycles(400);
    foreach (wide_ports[i])
      if (model.served[local_queue(wide_ports[i], 1)] != 0)
        fail($sformatf("bist: port %0d served again within 400 cycles of a cost of 2^24 + 256", wide_ports[i]));

    for (int port = 0; port < LOCAL_PORTS; port += 3) begin
      offer_update(local_queue(port, 1));
      offer_grant(local_queue(port, 1), 500);
    end
    wait_cycles(30);

    $display("[%0d] bist: request with traffic in flight", cycle);
    run_bist(0, first_cycles);

    // Rates are invalid until written again
    for (int port = 0; port < 4; port++) begin
      logic [31:0] rdata;
      cfg_access(0, port, 0, rdata);
      if (rdata[31] !== 1'b0)
        fail($sformatf("bist: port %0d keeps a valid rate", port));
    end
    offer_update(local_queue(9, 2));
    offer_grant(local_queue(9, 2), 100);
    wait_quiet(200);
    write_rate(9, 4);
    wait_quiet(200);
    if (model.served[local_queue(9, 2)] != 1)
      fail("bist: queue not served after its rate was written again");

    // Check the sweep left the stale port eligible at once
    write_rate(stale_port, 24'hFF_FFFF);
    idle_grant(local_queue(stale_port, 3), 300, latency);
    if (latency < 0)
      fail($sformatf("bist: port %0d not eligible after the sweep", stale_port));
    else
      $display("[%0d] bist: port %0d served %0d cycles after its grant", cycle, stale_port, latency);
    drain_and_check();
    if (bist_fail !== 10'b0)
      fail($sformatf("bist: result not held, bist_fail %b", bist_fail));

    // Run a second BIST, which must repeat the whole March test, and a third
    // started as soon as the second ends
    $display("[%0d] bist: second run, then a third at once", cycle);
    run_bist(1, second_cycles, 1);
    if (second_cycles != first_cycles)
      fail($sformatf("bist: second run took %0d cycles, the first %0d", second_cycles, first_cycles));
  endtask

  // Sustained full-rate workload: the slice's share of four grants, four
  // backlog updates and four commands a cycle, with the lanes full of other
  // slices' items and rates rewritten in traffic
  task automatic test_workload();
    int     window = 4000;
    longint figure;
    longint offered;
    int     worst_granted = 0;

    reset_slice();
    write_all_rates(8, 32);
    foreign_percent = 100;

    $display("[%0d] workload: backlog every queue", cycle);
    for (int queue = 0; queue < 1024; queue++)
      offer_update(SLICE_ID * 1024 + queue);
    while (!lanes_empty())
      @(posedge clk);

    $display("[%0d] workload: a grant every other cycle, an update after every command", cycle);
    for (int queue = 0; queue < 1024; queue++)
      granted[queue] = 0;
    granted_count = 0;
    late_bound = 128;
    update_on_command = 1;
    source_on = 1;
    start_rewrites(32);
    wait_cycles(600);

    $display("[%0d] workload: window of %0d cycles opens", cycle, window);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_commands = 0;
    window_grants = 0;
    window_open = 1;
    for (int k = 0; k < window; k++) begin
      @(posedge clk);
      if (granted_count > worst_granted)
        worst_granted = granted_count;
    end
    window_open = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    source_on = 0;
    offered = window_grants;

    figure = window_commands * 1000 / window;
    $display("[%0d] workload: %0d commands and %0d grants in %0d cycles, at most %0d grants waiting", cycle,
             window_commands, offered, window, worst_granted);
    $display("[%0d] workload: pipeline commands %0d and %0d, latest port %0d cycles after due", cycle,
             pipeline_commands[0], pipeline_commands[1], worst_late);
    $display("FIGURE slice_dequeues_per_kcycle %0d", figure);
    $display("FIGURE workload_full_rate_pct %0d", figure * 100 / SHARE_PER_KCYCLE);
    if (offered * 1000 * 100 < window * SHARE_PER_KCYCLE * 99)
      fail($sformatf("workload offered %0d grants in %0d cycles, below full rate", offered, window));
    if (figure * 100 < SHARE_PER_KCYCLE * THROUGHPUT_PCT)
      fail($sformatf("%0d commands per 1000 cycles, below %0d%% of %0d", figure, THROUGHPUT_PCT,
                     SHARE_PER_KCYCLE));
    if (worst_granted > 128)
      fail($sformatf("%0d grants waiting for their command, the slice falls behind", worst_granted));

    wait (rewrites_done);
    update_on_command = 0;
    foreign_percent = 0;
    drain_and_check();
    late_bound = 0;
  endtask

  // Random-fill scan shift with the reset held, then a full reset and an
  // idle grant. The RTL has no chains, so on RTL only the return to function
  // is tested.
  task automatic test_shift();
    longint latency;
    int     port;
    int     queue;
    logic [31:0] rdata;

    $display("[%0d] shift: reset held, test_mode and scan_en high, clocks stopped", cycle);
    shifting = 1;
    shift_clock = 1;
    clock_on = 0;
    rst_n = 0;
    grant_valid = 0;
    backlog_valid = 0;
    grant_data = 0;
    backlog_data = 0;
    deq_credit = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_port = 0;
    cfg_wdata = 0;
    cfg_granularity = 4;
    time_now = 0;
    time_running = 0;
    bist_req = 0;
    bist_start = 0;
    scan_in = 0;
    test_mode = 1;
    scan_en = 1;
    #(10.0);

    $display("[%0d] shift: %0d cycles of random scan_in at %0.1f ns", cycle, SHIFT_CYCLES, SHIFT_PERIOD_NS);
    clock_on = 1;
    for (int k = 1; k <= SHIFT_CYCLES; k++) begin
      @(posedge clk);
      if (k == SHIFT_FILL_CYCLES)
        $display("FIGURE shift_fill_ns %0.1f", $realtime);
      @(negedge clk);
      scan_in = 2'($urandom);
    end

    // Stop the clock low before scan_en and test_mode fall
    clock_on = 0;
    wait (clk == 1'b0);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    #(10.0);
    scan_en = 0;
    #(10.0);
    test_mode = 0;
    scan_in = 0;
    shift_clock = 0;
    reset_edges = 0;
    outputs_live = 0;
    shifting = 0;

    $display("[%0d] shift: back to function, full reset", cycle);
    reset_slice();
    for (port = 0; port < LOCAL_PORTS; port += 17) begin
      cfg_access(0, port, 0, rdata);
      if (rdata !== 32'd0)
        fail($sformatf("shift: rate of port %0d reads 0x%08h after the reset", port, rdata));
    end
    port = $urandom_range(LOCAL_PORTS - 1);
    queue = local_queue(port, $urandom_range(CLASSES - 1));
    write_rate(port, 64);
    idle_grant(queue, 200, latency);
    $display("[%0d] shift: idle grant to queue %0d served %0d cycles after its transfer", cycle, queue, latency);
    $display("FIGURE slice_grant_latency_cycles %0d", latency);
    if (latency < 0 || latency > LATENCY_LIMIT)
      fail($sformatf("shift: queue %0d gave no command within %0d cycles after the shift (latency %0d)", queue,
                     LATENCY_LIMIT, latency));
    drain_and_check();
  endtask

  // The wheel at fine granularities with every class of every port in a
  // closed loop. Ports share a few costs, so slots fill in clumps, the walks
  // lag the current slot and the search window crosses groups. In the last
  // phase the merge stops taking commands for up to 300 cycles before each
  // wrap of the wheel (1,024 cycles at granularity 2), which holds the walks
  // while the current slot runs on past slot 255.
  task automatic test_wheel();
    int granularities[4] = '{0, 1, 2, 2};
    int stall_limit = 300;
    int stall_phase;
    bit stalls_done;
    reset_slice();
    for (int port = 0; port < LOCAL_PORTS; port++)
      write_rate(port, 512 * (1 + port % 4) + ((port >> 2) % 3) * 4);
    refill_credit = 64;

    foreach (granularities[i]) begin
      $display("[%0d] wheel: granularity %0d, every class of every port backlogged%s", cycle, granularities[i],
               i == 3 ? ", merge stalls" : "");
      cfg_granularity = 4'(granularities[i]);
      wait_cycles(4);
      late_bound = (64 << granularities[i]) > 160 ? (64 << granularities[i]) : 160;
      if (i == 3)
        late_bound += stall_limit;
      worst_late = 0;
      for (int port = 0; port < LOCAL_PORTS; port++)
        for (int c = 0; c < CLASSES; c++) begin
          offer_update(local_queue(port, c));
          offer_grant(local_queue(port, c), refill_credit);
        end
      refill_on = 1;
      start_rewrites(16);
      if (i == 3) begin
        stalls_done = 0;
        fork
          begin
            // Stall from about 100 cycles before each wrap of the 512-cycle turn
            while (refill_on) begin
              stall_phase = 800 + $urandom_range(60);
              while (refill_on && (time_now % 1024) != stall_phase)
                @(posedge clk);
              merge_drain_percent = 0;
              wait_cycles(260 + $urandom_range(stall_limit - 260));
              merge_drain_percent = 100;
            end
            stalls_done = 1;
          end
        join_none
      end
      wait_cycles(i == 3 ? 4200 : 2500);
      wait (rewrites_done);
      refill_on = 0;
      if (i == 3)
        wait (stalls_done);
      wait_quiet(400);
      void'(model.check_idle(cycle, SLICE_ID * 1024, SLICE_ID * 1024 + 1023));
      $display("[%0d] wheel: latest port %0d cycles after due, bound %0d, %0d errors so far", cycle, worst_late,
               late_bound, model.errors);
    end
    cfg_granularity = 4;
    drain_and_check();
    late_bound = 0;
  endtask

  // A port is eligible at exactly its next-eligible time. The first command
  // of each port gives the idle path's delay, and the second class's grant
  // is timed to reach the decision one cycle before NE or exactly at it.
  task automatic test_shaper();
    int     port;
    longint latency;
    longint decided;
    longint delay;
    longint target;
    longint budget;
    longint rate;
    int     trials = 0;

    reset_slice();
    for (int k = 0; k < 24; k++) begin
      port = 64 * (k % 2) + 5 * k % 64;
      rate = 256 + 64 * (k % 4);
      budget = 40 + 2 * k + 1;
      // Keep the cost odd so that NE and the first stamp differ in parity
      if (command_cost(budget, rate) % 2 == 0)
        budget++;
      write_rate(port, rate);
      offer_update(local_queue(port, 1));
      idle_grant(local_queue(port, 0), budget, latency);
      if (latency < 0) begin
        fail($sformatf("shaper: no command on port %0d", port));
        continue;
      end

      decided = model.last_time[SLICE_ID * LOCAL_PORTS + port];
      delay = decided - (grant_driven[local_queue(port, 0)] - model.origin);
      target = model.next_eligible[SLICE_ID * LOCAL_PORTS + port] - delay + model.origin - (k % 3 == 0 ? 1 : 0);
      if (cycle >= target - 1) begin
        fail($sformatf("shaper: port %0d cost %0d too short to time the second grant", port,
                       command_cost(budget, rate)));
        continue;
      end
      while (cycle < target - 1)
        @(negedge clk);
      offer_grant(local_queue(port, 1), budget);
      wait_quiet(60);
      if (model.served[local_queue(port, 1)] != 1)
        fail($sformatf("shaper: port %0d second class not served", port));
      trials++;
    end
    $display("[%0d] shaper: %0d ports, second grant at NE - 1 or NE", cycle, trials);
    drain_and_check();
  endtask

  // Every port with one class on the wheel and the classes one bit away from
  // it made ready, so a wrong active class would hide one of them. Costs of
  // about 1,400 cycles keep the active class on the wheel until the other
  // grants have come through the FIFOs and a quarter of the rates have been
  // written again, and the waiting classes must then be served in turn
  // after it.
  task automatic test_tracking();
    int     active_classes[2] = '{7, 0};
    int     other;
    int     order [3];
    longint served_before [LOCAL_PORTS][3];
    longint previous;
    reset_slice();
    for (int port = 0; port < LOCAL_PORTS; port++)
      write_rate(port, 3584 + 4 * port);
    late_bound = 160;

    foreach (active_classes[i]) begin
      $display("[%0d] tracking: class %0d on the wheel of every port", cycle, active_classes[i]);
      for (int port = 0; port < LOCAL_PORTS; port++) begin
        other = active_classes[i] ^ 4 ^ 2;
        offer_update(local_queue(port, other));
        offer_grant(local_queue(port, other), 100);
      end
      wait_quiet(20);

      // Rewrite a quarter of the rates while their ports wait for NE
      for (int port = 1; port < LOCAL_PORTS; port += 4)
        rewrite_rate(port, 0);
      for (int port = 0; port < LOCAL_PORTS; port++) begin
        offer_grant(local_queue(port, active_classes[i]), 100);
        offer_update(local_queue(port, active_classes[i]));
      end
      wait_cycles(60);
      for (int port = 0; port < LOCAL_PORTS; port++)
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          other = active_classes[i] ^ (1 << bit_index);
          served_before[port][bit_index] = model.served[local_queue(port, other)];
          // Half the ports see the update first and half the grant first
          if (port % 2 == 0) begin
            offer_update(local_queue(port, other));
            offer_grant(local_queue(port, other), 100);
          end else begin
            offer_grant(local_queue(port, other), 100);
            offer_update(local_queue(port, other));
          end
        end
      wait_quiet(1800);

      // Check each waiting class was served once, in turn after the active one
      order = active_classes[i] == 7 ? '{3, 5, 6} : '{1, 2, 4};
      for (int port = 0; port < LOCAL_PORTS; port++) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          other = active_classes[i] ^ (1 << bit_index);
          if (model.served[local_queue(port, other)] != served_before[port][bit_index] + 1)
            fail($sformatf("tracking: port %0d class %0d not served once with class %0d on the wheel", port,
                           other, active_classes[i]));
        end
        previous = command_seen[local_queue(port, active_classes[i])];
        foreach (order[k]) begin
          if (command_seen[local_queue(port, order[k])] <= previous)
            fail($sformatf("tracking: port %0d served class %0d out of turn after class %0d", port, order[k],
                           active_classes[i]));
          previous = command_seen[local_queue(port, order[k])];
        end
      end
    end
    $display("[%0d] tracking: latest port %0d cycles after due", cycle, worst_late);
    drain_and_check();
    late_bound = 0;
  endtask

  // The merge stops for longer than a turn of the wheel. A walk of six
  // queues in slot 2 is held, the search has found slot 8 and waits for the
  // walk, and the current slot comes round behind the served one. Slot 20
  // holds two more queues. Once the merge takes commands again, the queues
  // that fell due during the stall must be served at once and never wait a
  // turn. The queues that fill the output path carry credits near the top
  // of the 19-bit field, which sit in the grant FIFOs through the stall.
  task automatic test_stall();
    int     wheel_ports[10] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17};
    int     wheel_slots[10] = '{2, 2, 2, 2, 2, 2, 8, 8, 20, 20};
    int     slot_cycles = 16;
    int     turn_cycles = 256 * 16;
    int     fill_ports = 20;
    int     served_limit = 256;
    int     port;
    int     queue;
    longint latency;
    longint delay;
    longint base;
    longint target;

    reset_slice();
    for (int p = 0; p < 2; p++) begin
      foreach (wheel_ports[k])
        write_rate(64 * p + wheel_ports[k], 256);
      for (int k = 0; k <= fill_ports; k++)
        write_rate(64 * p + 24 + k, 0);
    end

    // Measure the direct path from the grant to its decision
    idle_grant(local_queue(24, 0), 100, latency);
    if (latency < 0)
      fail("stall: no command for the first idle grant");
    delay = model.last_time[SLICE_ID * LOCAL_PORTS + 24] - (grant_driven[local_queue(24, 0)] - model.origin);

    // Start from a turn of the wheel at least 700 cycles ahead
    base = (longint'(time_now) / turn_cycles + 1) * turn_cycles;
    if (base - time_now < 700)
      base += turn_cycles;
    $display("[%0d] stall: turn of the wheel from time %0d, direct path %0d cycles", cycle, base, delay);
    for (int p = 0; p < 2; p++)
      foreach (wheel_ports[k])
        offer_update(local_queue(64 * p + wheel_ports[k], 0));
    while (time_now < base - 620)
      @(negedge clk);

    // Set each port's NE to the middle of its slot with one direct command
    foreach (wheel_ports[k]) begin
      for (int p = 0; p < 2; p++) begin
        target = base + wheel_slots[k] * slot_cycles + slot_cycles / 2;
        offer_grant(local_queue(64 * p + wheel_ports[k], 0), target - (cycle + 1 - model.origin + delay));
      end
      wait_cycles(4);
      @(negedge clk);
    end
    wait_cycles(40);
    foreach (wheel_ports[k])
      for (int p = 0; p < 2; p++) begin
        port = SLICE_ID * LOCAL_PORTS + 64 * p + wheel_ports[k];
        if ((model.next_eligible[port] - base) / slot_cycles != wheel_slots[k])
          fail($sformatf("stall: port %0d eligible at %0d, outside slot %0d", port, model.next_eligible[port],
                         wheel_slots[k]));
      end

    // Put the second class of each port on the wheel at its NE
    foreach (wheel_ports[k])
      for (int p = 0; p < 2; p++) begin
        queue = local_queue(64 * p + wheel_ports[k], 1);
        offer_update(queue);
        offer_grant(queue, 100);
      end
    while (time_now < base - 300)
      @(negedge clk);

    // Stop the merge and fill the output path before slot 2 comes
    $display("[%0d] stall: merge stopped, output path filled with credits near 2^19", cycle);
    merge_drain_percent = 0;
    for (int k = 1; k <= fill_ports; k++)
      for (int p = 0; p < 2; p++) begin
        queue = local_queue(64 * p + 24 + k, k % CLASSES);
        offer_update(queue);
        offer_grant(queue, 524287 - $urandom_range(4095));
      end

    // Release it once the current slot has come round past slot 20
    while (time_now < base + turn_cycles + 40 * slot_cycles)
      @(negedge clk);
    merge_drain_percent = 100;
    $display("[%0d] stall: merge released after %0d cycles", cycle, cycle - (base - 300 + model.origin));
    wait_cycles(served_limit);

    // Check every queue that fell due was served without waiting a turn
    foreach (wheel_ports[k])
      for (int p = 0; p < 2; p++) begin
        queue = local_queue(64 * p + wheel_ports[k], 1);
        if (model.served[queue] != 1)
          fail($sformatf("stall: queue %0d due in slot %0d not served within %0d cycles of the release", queue,
                         wheel_slots[k], served_limit));
      end
    drain_and_check();
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  function automatic void finish_bench();
    $display("[%0d] %s: %0d commands, %0d errors, configuration answers within %0d cycles", cycle, test_name,
             model.commands, model.errors, worst_cfg_wait);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("%0d scoreboard errors", model.errors);
    end
    $finish(0);
  endfunction

  initial begin
    model = new("slice scoreboard");
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "burst";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("%s: seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "burst":    test_burst();
      "hazards":  test_hazards();
      "classes":  test_classes();
      "horizon":  test_horizon();
      "bist":     test_bist();
      "workload": test_workload();
      "shift":    test_shift();
      "wheel":    test_wheel();
      "shaper":   test_shaper();
      "tracking": test_tracking();
      "stall":    test_stall();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
