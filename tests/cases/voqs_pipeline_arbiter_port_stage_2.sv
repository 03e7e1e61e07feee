// Pipeline event arbiter, grant check without its port stage 2 queue compare

module voqs_pipeline_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            clear,

  // Requesters
  input  logic            cfg_request,
  input  logic [5:0]      cfg_port,
  input  logic            pop_request,
  input  logic [8:0]      pop_queue,
  input  logic            wake_request,
  input  logic [8:0]      wake_queue,
  input  logic            grant_request,
  input  logic [8:0]      grant_queue,
  input  logic [1:0]      backlog_request,
  input  logic [1:0][8:0] backlog_queue,

  // Events in flight
  input  logic [5:1]      port_stage_valid,
  input  logic [3:1]      port_stage_record,
  input  logic [4:1]      port_stage_command,
  input  logic [5:1][8:0] port_stage_queue,
  input  logic [4:1]      lane_stage_valid,
  input  logic [3:1][8:0] lane_stage_queue,
  input  logic [3:0]      command_count,
  input  logic [3:0]      wake_count,

  // Port lane issue
  output logic            issue_pop,
  output logic            issue_grant,
  output logic            issue_wake,
  output logic            issue_backlog,
  output logic            issue_cfg,
  output logic            issue_scrub,
  output logic [8:0]      issue_queue,

  // Record lane issue
  output logic            lane_issue,
  output logic [8:0]      lane_issue_queue,

  // Requester takes
  output logic            grant_take,
  output logic [1:0]      backlog_take
);

  import voqs_pkg::MERGE_DEPTH;

  localparam int WAKE_DEPTH = 8;

  logic       pop_last;
  logic [7:0] scrub_timer;
  logic       scrub_pending;
  logic       scrub_urgent;
  logic [5:0] scrub_port;

  function automatic logic bank_of(input logic port_low, input logic class_low);
    return port_low ^ class_low;
  endfunction

  // Records are written in stage 4 and shaper words in stage 6, and an event issued in that cycle
  // reads after the write. So a queue is busy in stages 1 to 3 of either lane and a port in stages
  // 1 to 5 of the port lane.
  logic [5:0]      record_busy;
  logic [5:0][8:0] record_busy_queue;
  logic [5:1][5:0] port_busy_port;

  assign record_busy = {lane_stage_valid[3:1], port_stage_valid[3:1] & port_stage_record};
  assign record_busy_queue = {lane_stage_queue, port_stage_queue[3:1]};

  for (genvar s = 1; s <= 5; s++) begin : g_port_busy
    assign port_busy_port[s] = port_stage_queue[s][8:3];
  end

  function automatic logic queue_busy(input logic [8:0] queue, input logic [5:0] busy,
                                      input logic [5:0][8:0] busy_queue);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (busy[i] && busy_queue[i] == queue) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Queue compare of the grant check without port stage 2 (entry 1)
  function automatic logic queue_busy_without_port_stage_2(input logic [8:0] queue, input logic [5:0] busy,
                                                           input logic [5:0][8:0] busy_queue);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (i != 1 && busy[i] && busy_queue[i] == queue) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic port_busy(input logic [5:0] port, input logic [5:1] busy,
                                     input logic [5:1][5:0] busy_port);
    logic found;
    found = 1'b0;
    for (int s = 1; s <= 5; s++) begin
      if (busy[s] && busy_port[s] == port) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Reserve output room for every command still in flight
  logic [3:0] commands_in_flight;
  logic [3:0] wakes_in_flight;
  logic       command_room;
  logic       wake_room;

  always_comb begin
    commands_in_flight = '0;
    wakes_in_flight = '0;
    for (int s = 1; s <= 4; s++) begin
      commands_in_flight += 4'(port_stage_valid[s] && port_stage_command[s]);
      wakes_in_flight += 4'(lane_stage_valid[s]);
    end
  end

  assign command_room = (5'(command_count) + 5'(commands_in_flight)) < 5'(MERGE_DEPTH);
  assign wake_room = (5'(wake_count) + 5'(wakes_in_flight)) < 5'(WAKE_DEPTH);

  // Check each port-lane requester against the events in flight
  logic cfg_ready;
  logic pop_ready;
  logic wake_ready;
  logic grant_ready;
  logic backlog_ready;
  logic scrub_ready;

  logic cfg_free;
  logic pop_free;
  logic wake_free;
  logic grant_free;
  logic backlog_free;
  logic scrub_free;

  assign cfg_free = !port_busy(cfg_port, port_stage_valid, port_busy_port);
  assign pop_free = !port_busy(pop_queue[8:3], port_stage_valid, port_busy_port)
                    && !queue_busy(pop_queue, record_busy, record_busy_queue);
  assign wake_free = !port_busy(wake_queue[8:3], port_stage_valid, port_busy_port)
                     && !queue_busy(wake_queue, record_busy, record_busy_queue);
  assign grant_free = !port_busy(grant_queue[8:3], port_stage_valid, port_busy_port)
                      && !queue_busy_without_port_stage_2(grant_queue, record_busy, record_busy_queue);
  assign backlog_free = !port_busy(backlog_queue[0][8:3], port_stage_valid, port_busy_port)
                        && !queue_busy(backlog_queue[0], record_busy, record_busy_queue);
  assign scrub_free = !port_busy(scrub_port, port_stage_valid, port_busy_port);

  assign cfg_ready = cfg_request && cfg_free;
  assign pop_ready = pop_request && command_room && pop_free;
  assign wake_ready = wake_request && command_room && wake_free;
  assign grant_ready = grant_request && command_room && grant_free;
  assign backlog_ready = backlog_request[0] && command_room && backlog_free;
  assign scrub_ready = scrub_pending && scrub_free;

  // Choose the port-lane event, alternating pops with wakes and grants
  always_comb begin
    issue_pop = 1'b0;
    issue_grant = 1'b0;
    issue_wake = 1'b0;
    issue_backlog = 1'b0;
    issue_cfg = 1'b0;
    issue_scrub = 1'b0;
    if (enable) begin
      if (cfg_ready) begin
        issue_cfg = 1'b1;
      end else if (scrub_urgent && scrub_ready) begin
        issue_scrub = 1'b1;
      end else if (pop_ready && !pop_last) begin
        issue_pop = 1'b1;
      end else if (wake_ready) begin
        issue_wake = 1'b1;
      end else if (grant_ready) begin
        issue_grant = 1'b1;
      end else if (pop_ready) begin
        issue_pop = 1'b1;
      end else if (backlog_ready) begin
        issue_backlog = 1'b1;
      end else if (scrub_ready) begin
        issue_scrub = 1'b1;
      end
    end
  end

  always_comb begin
    issue_queue = backlog_queue[0];
    if (issue_cfg) begin
      issue_queue = {cfg_port, 3'd0};
    end else if (issue_scrub) begin
      issue_queue = {scrub_port, 3'd0};
    end else if (issue_pop) begin
      issue_queue = pop_queue;
    end else if (issue_wake) begin
      issue_queue = wake_queue;
    end else if (issue_grant) begin
      issue_queue = grant_queue;
    end
  end

  // Give the record lane the oldest backlog left, on the other bank. Both candidates are checked
  // beside the port-lane choice, which only selects between them at the end.
  logic       port_uses_record;
  logic       port_bank;
  logic [1:0] lane_ready;
  logic [1:0] lane_bank;

  assign port_uses_record = issue_pop || issue_grant || issue_wake || issue_backlog;
  assign port_bank = bank_of(issue_queue[3], issue_queue[0]);

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign lane_ready[k] = backlog_request[k] && wake_room
                           && !queue_busy(backlog_queue[k], record_busy, record_busy_queue);
    assign lane_bank[k] = bank_of(backlog_queue[k][3], backlog_queue[k][0]);
  end

  assign lane_issue = enable && (issue_backlog ? lane_ready[1] && lane_bank[1] != lane_bank[0]
                                               : lane_ready[0] && !(port_uses_record && lane_bank[0] == port_bank));
  assign lane_issue_queue = issue_backlog ? backlog_queue[1] : backlog_queue[0];

  assign grant_take = issue_grant;
  assign backlog_take[0] = issue_backlog || lane_issue;
  assign backlog_take[1] = issue_backlog && lane_issue;

  // Remember whether the last port-lane event was a pop
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_last <= 1'b0;
    end else if (issue_pop || issue_grant || issue_wake || issue_backlog || issue_cfg || issue_scrub) begin
      pop_last <= issue_pop;
    end
  end

  // Scrub one port every 256 cycles, and ahead of traffic once a turn is missed
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scrub_timer <= '0;
      scrub_pending <= 1'b0;
      scrub_urgent <= 1'b0;
      scrub_port <= '0;
    end else begin
      scrub_timer <= scrub_timer + 8'd1;
      if (issue_scrub) begin
        scrub_pending <= 1'b0;
        scrub_urgent <= 1'b0;
        scrub_port <= scrub_port + 6'd1;
      end else if (scrub_timer == 8'hFF) begin
        scrub_pending <= 1'b1;
        scrub_urgent <= scrub_pending;
      end
    end
  end

endmodule
