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

  real  period_ns = 0.851;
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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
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

  // Reset tracking, in clk edges since rst_n fell
  localparam int RESET_EDGES = 4;
  int          reset_edges = 0;
  bit          outputs_live = 0;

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

  always @(posedge clk) begin
    logic [47:0] command;
    int          lane;

    cycle = cycle + 1;
    if (time_running)
      time_now <= time_now + 1;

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
        if (((command[47:35] >> 9) & 1) != p || (command[47:35] >> 10) != SLICE_ID)
          fail($sformatf("cycle %0d: pipeline %0d gave a command for queue %0d", cycle, p, command[47:35]));
        if (merge_fifo[p].size() >= MERGE_CREDITS)
          fail($sformatf("cycle %0d: pipeline %0d pushed a command without a merge credit", cycle, p));
        merge_fifo[p].push_back(command);
        model.command(command, cycle);
        total_commands++;
        pipeline_commands[p]++;
        last_command_cycle = cycle;
      end
      if (merge_fifo[p].size() != 0 && $urandom_range(99) < merge_drain_percent) begin
        void'(merge_fifo[p].pop_front());
        deq_credit[p] <= 1'b1;
      end
    end

    // Two lanes a pipeline, within its credits
    grant_valid <= 4'b0;
    backlog_valid <= 4'b0;
    if (rst_n && slice_ready === 1'b1) begin
      lane = 0;
      for (int p = 0; p < 2; p++)
        for (int n = 0; n < 2; n++)
          if (grant_pending[p].size() != 0 && grant_credits[p] > 0) begin
            grant_valid[lane] <= 1'b1;
            grant_data[32*lane +: 32] <= grant_pending[p][0];
            model.grant(int'(grant_pending[p][0][31:19]), longint'(grant_pending[p][0][18:0]), cycle);
            void'(grant_pending[p].pop_front());
            grant_credits[p]--;
            lane++;
          end
      lane = 0;
      for (int p = 0; p < 2; p++)
        for (int n = 0; n < 2; n++)
          if (backlog_pending[p].size() != 0 && backlog_credits[p] > 0) begin
            backlog_valid[lane] <= 1'b1;
            backlog_data[32*lane +: 32] <= backlog_pending[p][0];
            model.update(int'(backlog_pending[p][0][31:19]), cycle);
            void'(backlog_pending[p].pop_front());
            backlog_credits[p]--;
            lane++;
          end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running at cycle %0d", test_name, cycle));
      finish_bench();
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

  // Give an idle queue one grant and wait for its command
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
    latency = model.served[queue] == served ? -1 : cycle - start;
  endtask

  // Request BIST, start it once the slice is drained, and wait for the result
  task automatic run_bist(bit done_before, output longint duration);
    longint start;
    longint request_time;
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
      @(posedge clk);
    duration = cycle - start;

    // Check the March test and sweep took their time
    if (bist_done !== 1'b1)
      fail("bist: not done in 4000 cycles");
    else if (duration < BIST_MIN_CYCLES)
      fail($sformatf("bist: done after %0d cycles, too soon for March C- and the sweep", duration));
    else if (bist_fail !== 10'b0)
      fail($sformatf("bist: fail bits %b", bist_fail));
    $display("[%0d] bist: done after %0d cycles, fail %b", cycle, duration, bist_fail);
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
    reset_slice();
    write_all_rates(0, 4);

    // Push a port's NE far ahead with the largest cost, for the sweep to clear
    write_rate(stale_port, 24'hFF_FFFF);
    idle_grant(local_queue(stale_port, 3), 500000, latency);
    if (latency < 0)
      fail($sformatf("bist: no command on port %0d before BIST", stale_port));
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

    // Run a second BIST, which must repeat the whole March test
    $display("[%0d] bist: second run", cycle);
    run_bist(1, second_cycles);
    if (second_cycles != first_cycles)
      fail($sformatf("bist: second run took %0d cycles, the first %0d", second_cycles, first_cycles));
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
    model = new("slice scoreboard");
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "burst";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("%s: seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "burst":   test_burst();
      "hazards": test_hazards();
      "classes": test_classes();
      "horizon": test_horizon();
      "bist":    test_bist();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
