// Scheduling pipeline with pops left on during the sweep
// Deliberately broken copy of rtl/voqs_pipeline.sv, a bad input of make bench-rules
// Scheduling pipeline

module voqs_pipeline #(
  parameter logic PIPELINE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       slice_id,

  input  logic [1:0]       grant_head_valid,
  input  logic [1:0][31:0] grant_head_data,
  output logic [1:0]       grant_take,
  input  logic [1:0]       backlog_head_valid,
  input  logic [1:0][31:0] backlog_head_data,
  output logic [1:0]       backlog_take,

  output logic             deq_valid,
  output logic [47:0]      deq_data,
  input  logic             deq_credit,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [5:0]       cfg_port,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_rvalid,
  output logic [31:0]      cfg_rdata,

  input  logic [3:0]       granularity,
  input  logic [31:0]      time_now,

  input  logic             bist_req,
  input  logic             sweep_start,
  output logic             idle,
  output logic             ready,

  input  logic             bist_en,
  input  logic             bist_ren,
  input  logic             bist_wen,
  input  logic [6:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [4:0][63:0] bist_rdata
);

  import voqs_pkg::BALANCE_BITS;
  import voqs_pkg::RECORD_HAS_DATA;
  import voqs_pkg::STAMP_BITS;
  import voqs_pkg::item_queue;
  import voqs_pkg::item_credit;
  import voqs_pkg::make_command;

  // Port-lane event kinds, one-hot
  localparam int POP = 0;
  localparam int GRANT = 1;
  localparam int WAKE = 2;
  localparam int BACKLOG = 3;
  localparam int CFG = 4;
  localparam int SCRUB = 5;
  localparam int KINDS = 6;

  function automatic logic has_record(input logic [KINDS-1:0] kind);
    return kind[POP] || kind[GRANT] || kind[WAKE] || kind[BACKLOG];
  endfunction

  // Sweep after reset and after memory test
  logic       sweep;
  logic [6:0] sweep_address;

  voqs_sweep u_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (sweep_start),
    .active (sweep),
    .address(sweep_address)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !sweep && !sweep_start;
    end
  end

  // Hold one configuration request until it is answered
  logic        cfg_waiting;
  logic        cfg_open;
  logic        cfg_write_held;
  logic [5:0]  cfg_port_held;
  logic        cfg_valid_held;
  logic [23:0] cfg_rate_held;
  logic        issue_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      cfg_waiting <= 1'b0;
    end else if (cfg_valid) begin
      cfg_waiting <= 1'b1;
    end else if (issue_cfg) begin
      cfg_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_write_held <= cfg_write;
      cfg_port_held <= cfg_port;
      cfg_valid_held <= cfg_wdata[31];
      cfg_rate_held <= cfg_wdata[23:0];
    end
  end

  // Buffer wheel pops so that the wheel sees a registered ready
  logic       wheel_pop_valid;
  logic [8:0] wheel_pop_queue;
  logic       pop_buffer_full;
  logic       pop_valid;
  logic [8:0] pop_queue;
  logic [1:0] pop_count;
  logic       issue_pop;

  voqs_pipeline_fifo #(
    .WIDTH(9),
    .DEPTH(2)
  ) u_pop_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (sweep),
    .push      (wheel_pop_valid && !pop_buffer_full),
    .push_data (wheel_pop_queue),
    .pop       (issue_pop),
    .head_valid(pop_valid),
    .head_data (pop_queue),
    .count     (pop_count)
  );

  assign pop_buffer_full = (pop_count == 2'd2);

  // Queue wakes from the record lane
  logic       wake_push;
  logic [8:0] wake_push_queue;
  logic       wake_valid;
  logic [8:0] wake_queue;
  logic [3:0] wake_count;
  logic       issue_wake;

  voqs_pipeline_fifo #(
    .WIDTH(9),
    .DEPTH(8)
  ) u_wake_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (sweep),
    .push      (wake_push),
    .push_data (wake_push_queue),
    .pop       (issue_wake),
    .head_valid(wake_valid),
    .head_data (wake_queue),
    .count     (wake_count)
  );

  // Port lane stages 1 to 6 and record lane stages 1 to 4
  logic [6:1]             port_valid;
  logic [6:1][KINDS-1:0]  port_kind;
  logic [6:1][8:0]        port_queue;
  logic [3:1][18:0]       port_credit;
  logic [4:1]             port_record;
  logic [4:1]             lane_valid;
  logic [4:1][8:0]        lane_queue;

  for (genvar s = 1; s <= 4; s++) begin : g_port_record
    assign port_record[s] = has_record(port_kind[s]);
  end

  // Arbitrate
  logic [8:0] grant_queue;
  logic [8:0] backlog_queue_0;
  logic [8:0] backlog_queue_1;
  logic       issue_grant;
  logic       issue_backlog;
  logic       issue_scrub;
  logic [8:0] issue_queue;
  logic       lane_issue;
  logic [8:0] lane_issue_queue;
  logic       grant_take_head;
  logic [3:0] command_count;

  assign grant_queue = 9'(item_queue(grant_head_data[0]));
  assign backlog_queue_0 = 9'(item_queue(backlog_head_data[0]));
  assign backlog_queue_1 = 9'(item_queue(backlog_head_data[1]));

  voqs_pipeline_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (!sweep && !bist_en),
    .clear             (sweep),
    .cfg_request       (cfg_waiting),
    .cfg_port          (cfg_port_held),
    .pop_request       (pop_valid),
    .pop_queue         (pop_queue),
    .wake_request      (wake_valid),
    .wake_queue        (wake_queue),
    .grant_request     (grant_head_valid[0]),
    .grant_queue       (grant_queue),
    .backlog_request   (backlog_head_valid),
    .backlog_queue     ({backlog_queue_1, backlog_queue_0}),
    .port_stage_valid  (port_valid[5:1]),
    .port_stage_record (port_record[3:1]),
    .port_stage_command(port_record[4:1]),
    .port_stage_queue  (port_queue[5:1]),
    .lane_stage_valid  (lane_valid),
    .lane_stage_queue  (lane_queue[3:1]),
    .command_count     (command_count),
    .wake_count        (wake_count),
    .issue_pop         (issue_pop),
    .issue_grant       (issue_grant),
    .issue_wake        (issue_wake),
    .issue_backlog     (issue_backlog),
    .issue_cfg         (issue_cfg),
    .issue_scrub       (issue_scrub),
    .issue_queue       (issue_queue),
    .lane_issue        (lane_issue),
    .lane_issue_queue  (lane_issue_queue),
    .grant_take        (grant_take_head),
    .backlog_take      (backlog_take)
  );

  // Grants are taken one a cycle, so the second head is never taken
  assign grant_take = {1'b0, grant_take_head};

  // Advance the port lane
  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      port_valid <= '0;
    end else begin
      port_valid <= {port_valid[5:1],
                     issue_pop || issue_grant || issue_wake || issue_backlog || issue_cfg || issue_scrub};
    end
  end

  always_ff @(posedge clk) begin
    port_kind <= {port_kind[5:1], {issue_scrub, issue_cfg, issue_backlog, issue_wake, issue_grant, issue_pop}};
    port_queue <= {port_queue[5:1], issue_queue};
    port_credit <= {port_credit[2:1], issue_grant ? item_credit(grant_head_data[0]) : 19'd0};
  end

  // Advance the record lane
  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[3:1], lane_issue};
    end
  end

  always_ff @(posedge clk) begin
    lane_queue <= {lane_queue[3:1], lane_issue_queue};
  end

  // Read and write records
  logic [31:0] port_record_read;
  logic [23:0] lane_balance_read;
  logic        port_record_write;
  logic [31:0] port_record_value;
  logic [31:0] lane_record_value;

  voqs_record_store u_record_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sweep            (sweep),
    .sweep_address    (sweep_address),
    .port_read        (port_valid[1] && port_record[1]),
    .port_read_queue  (port_queue[1]),
    .port_record      (port_record_read),
    .lane_read        (lane_valid[1]),
    .lane_read_queue  (lane_queue[1]),
    .lane_balance     (lane_balance_read),
    .port_write       (port_record_write),
    .port_write_queue (port_queue[4]),
    .port_write_record(port_record_value),
    .lane_write       (lane_valid[4]),
    .lane_write_queue (lane_queue[4]),
    .lane_write_record(lane_record_value),
    .bist_en          (bist_en),
    .bist_ren         (bist_ren),
    .bist_wen         (bist_wen),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (bist_rdata[1:0])
  );

  // Read and write the port's shaper word
  logic [31:0] next_eligible_read;
  logic [23:0] rate_read;
  logic        rate_valid_read;
  logic        shaper_write_time;
  logic        shaper_write_rate;
  logic [31:0] shaper_next_eligible;
  logic        valid_update;
  logic        valid_value;

  voqs_port_shaper u_port_shaper (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sweep              (sweep),
    .sweep_address      (sweep_address[5:0]),
    .sweep_time         (time_now),
    .read               (port_valid[1]),
    .read_port          (port_queue[1][8:3]),
    .next_eligible      (next_eligible_read),
    .rate               (rate_read),
    .rate_valid         (rate_valid_read),
    .write_time         (shaper_write_time),
    .write_rate         (shaper_write_rate),
    .write_port         (port_queue[6][8:3]),
    .write_next_eligible(shaper_next_eligible),
    .write_rate_value   (cfg_rate_held),
    .valid_update       (valid_update),
    .valid_port         (port_queue[4][8:3]),
    .valid_value        (valid_value),
    .bist_en            (bist_en),
    .bist_ren           (bist_ren),
    .bist_wen           (bist_wen),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_rdata         (bist_rdata[2])
  );

  // Read and update the port's class state
  logic       port_active_read;
  logic [2:0] port_class_read;
  logic [7:0] port_mask_read;
  logic [2:0] port_next_class_read;
  logic       port_tracked_read;
  logic       lane_tracked_read;
  logic       class_update;
  logic       update_active;
  logic [2:0] update_class;
  logic [7:0] update_mask;

  voqs_class_mask u_class_mask (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (sweep),
    .port_read_port (port_queue[2][8:3]),
    .port_read_class(port_queue[2][2:0]),
    .port_read_after(port_kind[2][CFG] ? 3'd7 : port_queue[2][2:0]),
    .port_active    (port_active_read),
    .port_class     (port_class_read),
    .port_mask      (port_mask_read),
    .port_next_class(port_next_class_read),
    .port_tracked   (port_tracked_read),
    .lane_read_port (lane_queue[2][8:3]),
    .lane_read_class(lane_queue[2][2:0]),
    .lane_tracked   (lane_tracked_read),
    .update         (class_update),
    .update_port    (port_queue[4][8:3]),
    .update_active  (update_active),
    .update_class   (update_class),
    .update_mask    (update_mask)
  );

  // Stage 3: apply the event to the record and compare times
  logic [24:0] credit_sum;
  logic [23:0] balance;
  logic        has_data;
  logic        time_ok;

  assign credit_sum = {1'b0, port_record_read[BALANCE_BITS-1:0]} + 25'(port_credit[3]);
  assign balance = credit_sum[24] ? '1 : credit_sum[23:0];
  assign has_data = port_record_read[RECORD_HAS_DATA] || port_kind[3][BACKLOG];
  assign time_ok = $signed(time_now - next_eligible_read) >= 0;

  logic [23:0] balance_s4;
  logic        has_data_s4;
  logic        ready_s4;
  logic [18:0] budget_s4;
  logic        time_ok_s4;
  logic [31:0] base_s4;
  logic [31:0] next_eligible_s4;
  logic [23:0] rate_s4;
  logic        rate_valid_s4;
  logic [15:0] stamp_s4;
  logic        active_s4;
  logic [2:0]  class_s4;
  logic [7:0]  mask_s4;
  logic [2:0]  next_class_s4;
  logic        tracked_s4;

  always_ff @(posedge clk) begin
    balance_s4 <= balance;
    has_data_s4 <= has_data;
    ready_s4 <= has_data && (balance != '0);
    budget_s4 <= (|balance[23:19]) ? '1 : balance[18:0];
    time_ok_s4 <= time_ok;
    base_s4 <= time_ok ? time_now : next_eligible_read;
    next_eligible_s4 <= next_eligible_read;
    rate_s4 <= rate_read;
    rate_valid_s4 <= rate_valid_read;
    stamp_s4 <= time_now[STAMP_BITS-1:0];
    active_s4 <= port_active_read;
    class_s4 <= port_class_read;
    mask_s4 <= port_mask_read;
    next_class_s4 <= port_next_class_read;
    tracked_s4 <= port_tracked_read;
  end

  // Stage 4: decide
  logic [2:0]  event_class_s4;
  logic        eligible;
  logic        command;
  logic        insert;
  logic        insert_after_cost;
  logic [2:0]  insert_class;
  logic [31:0] insert_time;

  assign event_class_s4 = port_queue[4][2:0];
  assign eligible = rate_valid_s4 && time_ok_s4;

  always_comb begin
    command = 1'b0;
    insert = 1'b0;
    insert_after_cost = 1'b0;
    insert_class = event_class_s4;
    insert_time = next_eligible_s4;
    update_active = active_s4;
    update_class = class_s4;
    update_mask = mask_s4;
    valid_update = 1'b0;
    valid_value = cfg_valid_held;

    if (port_kind[4][POP]) begin
      if (eligible) begin
        // Serve the queue and hand the port to its next waiting class
        command = ready_s4;
        if (mask_s4 != '0) begin
          update_class = next_class_s4;
          update_mask[next_class_s4] = 1'b0;
          insert = 1'b1;
          insert_after_cost = 1'b1;
          insert_class = next_class_s4;
        end else begin
          update_active = 1'b0;
        end
      end else if (!rate_valid_s4) begin
        // Park the class until the rate is written again
        update_active = 1'b0;
        update_mask[event_class_s4] = 1'b1;
      end else begin
        // Popped before its time, from a coarse slot or the horizon
        insert = 1'b1;
      end
    end else if (port_kind[4][GRANT] || port_kind[4][WAKE] || port_kind[4][BACKLOG]) begin
      if (ready_s4 && !tracked_s4) begin
        if (!active_s4 && eligible && mask_s4 == '0) begin
          command = 1'b1;
        end else if (!active_s4 && rate_valid_s4) begin
          update_active = 1'b1;
          update_class = event_class_s4;
          insert = 1'b1;
          insert_time = base_s4;
        end else begin
          update_mask[event_class_s4] = 1'b1;
        end
      end
    end else if (port_kind[4][CFG] && cfg_write_held) begin
      valid_update = 1'b1;
      if (cfg_valid_held && !active_s4 && mask_s4 != '0) begin
        // Restart a parked port at its first waiting class
        update_active = 1'b1;
        update_class = next_class_s4;
        update_mask[next_class_s4] = 1'b0;
        insert = 1'b1;
        insert_class = next_class_s4;
        insert_time = base_s4;
      end
    end
  end

  assign class_update = port_valid[4] && !port_kind[4][SCRUB];

  // Write the record back, spent if a command was issued
  assign port_record_write = port_valid[4] && has_record(port_kind[4]);
  assign port_record_value = {7'd0, has_data_s4 && !command, command ? balance_s4 - 24'(budget_s4) : balance_s4};

  // Push the command
  logic        command_push;
  logic [47:0] command_value;

  assign command_push = port_valid[4] && command;
  assign command_value = make_command({slice_id, PIPELINE, port_queue[4]}, budget_s4, stamp_s4);

  voqs_command_output u_command_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (command_push),
    .push_command(command_value),
    .deq_credit  (deq_credit),
    .deq_valid   (deq_valid),
    .deq_data    (deq_data),
    .count       (command_count)
  );

  // Stages 4 and 5: cost of the command
  logic [29:0] cost;

  voqs_rate_multiplier u_rate_multiplier (
    .clk   (clk),
    .budget(budget_s4),
    .rate  (rate_s4),
    .cost  (cost)
  );

  logic        time_write_s5;
  logic        scrub_write_s5;
  logic        rate_write_s5;
  logic        insert_s5;
  logic        insert_after_cost_s5;
  logic [2:0]  insert_class_s5;
  logic [31:0] insert_time_s5;
  logic [31:0] base_s5;
  logic        time_write_s6;
  logic        scrub_write_s6;
  logic        rate_write_s6;
  logic        insert_s6;
  logic        insert_after_cost_s6;
  logic [2:0]  insert_class_s6;
  logic [31:0] insert_time_s6;
  logic [31:0] base_s6;

  always_ff @(posedge clk) begin
    time_write_s5 <= command;
    scrub_write_s5 <= port_kind[4][SCRUB] && time_ok_s4;
    rate_write_s5 <= port_kind[4][CFG] && cfg_write_held;
    insert_s5 <= insert;
    insert_after_cost_s5 <= insert_after_cost;
    insert_class_s5 <= insert_class;
    insert_time_s5 <= insert_time;
    base_s5 <= base_s4;
    time_write_s6 <= time_write_s5;
    scrub_write_s6 <= scrub_write_s5;
    rate_write_s6 <= rate_write_s5;
    insert_s6 <= insert_s5;
    insert_after_cost_s6 <= insert_after_cost_s5;
    insert_class_s6 <= insert_class_s5;
    insert_time_s6 <= insert_time_s5;
    base_s6 <= base_s5;
  end

  // Stage 6: advance the next-eligible time
  logic [31:0] next_eligible_new;

  assign next_eligible_new = base_s6 + 32'(cost);
  assign shaper_write_time = port_valid[6] && (time_write_s6 || scrub_write_s6);
  assign shaper_write_rate = port_valid[6] && rate_write_s6;
  assign shaper_next_eligible = time_write_s6 ? next_eligible_new : base_s6;

  // Answer the configuration request once its write is done
  logic [31:0] cfg_read_value;

  always_ff @(posedge clk) begin
    if (port_valid[4] && port_kind[4][CFG]) begin
      cfg_read_value <= cfg_write_held ? 32'd0 : {rate_valid_s4, 7'd0, rate_s4};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      cfg_open <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      if (cfg_valid) begin
        cfg_open <= 1'b1;
      end else if (cfg_rvalid) begin
        cfg_open <= 1'b0;
      end
      cfg_rvalid <= port_valid[6] && port_kind[6][CFG];
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid[6] && port_kind[6][CFG]) begin
      cfg_rdata <= cfg_read_value;
    end
  end

  // Stage 7: insert into the wheel
  logic        insert_s7;
  logic [8:0]  insert_queue_s7;
  logic [31:0] insert_time_s7;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      insert_s7 <= 1'b0;
    end else begin
      insert_s7 <= port_valid[6] && insert_s6;
    end
  end

  always_ff @(posedge clk) begin
    insert_queue_s7 <= {port_queue[6][8:3], insert_class_s6};
    insert_time_s7 <= insert_after_cost_s6 ? next_eligible_new : insert_time_s6;
  end

  // Record lane stage 3 and 4: set has-data and wake an untracked queue
  logic [23:0] lane_balance_s4;
  logic        lane_ready_s4;
  logic        lane_tracked_s4;

  always_ff @(posedge clk) begin
    lane_balance_s4 <= lane_balance_read;
    lane_ready_s4 <= lane_balance_read != '0;
    lane_tracked_s4 <= lane_tracked_read;
  end

  assign lane_record_value = {7'd0, 1'b1, lane_balance_s4};
  assign wake_push = lane_valid[4] && lane_ready_s4 && !lane_tracked_s4;
  assign wake_push_queue = lane_queue[4];

  // Wheel
  voqs_wheel u_wheel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sweep           (sweep),
    .sweep_addr      (sweep_address),
    .granularity     (granularity),
    .time_now        (time_now),
    .ins_valid       (insert_s7),
    .ins_queue       (insert_queue_s7),
    .ins_time        (insert_time_s7),
    .pop_valid       (wheel_pop_valid),
    .pop_queue       (wheel_pop_queue),
    .pop_ready       (!pop_buffer_full),
    .pop_enable      (!bist_req),
    .busy            (),
    .bist_en         (bist_en),
    .bist_ren        (bist_ren),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata_heads(bist_rdata[3]),
    .bist_rdata_links(bist_rdata[4])
  );

  // Report idle when nothing is queued or in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (port_valid == '0) && (lane_valid == '0) && !insert_s7 && (command_count == '0)
              && !wake_valid && !pop_valid && !cfg_waiting && !cfg_open;
    end
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  // Check invariants
  logic [5:0]       record_busy;
  logic [5:0][8:0]  record_busy_queue;

  assign record_busy = {lane_valid[3:1], port_valid[3:1] & port_record[3:1]};
  assign record_busy_queue = {lane_queue[3:1], port_queue[3:1]};

  for (genvar i = 0; i < 6; i++) begin : g_queue_check
    for (genvar j = i + 1; j < 6; j++) begin : g_pair
      one_event_a_queue: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                          !(record_busy[i] && record_busy[j]
                                            && record_busy_queue[i] == record_busy_queue[j]))
        else $error("voqs_pipeline: two events in flight on queue %0d", record_busy_queue[i]);
    end
  end

  for (genvar i = 1; i <= 6; i++) begin : g_port_check
    for (genvar j = i + 1; j <= 6; j++) begin : g_pair
      one_event_a_port: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                         !(port_valid[i] && port_valid[j]
                                           && port_queue[i][8:3] == port_queue[j][8:3]))
        else $error("voqs_pipeline: two events in flight on port %0d", port_queue[i][8:3]);
    end
  end

  pop_of_ready_queue: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                       !(port_valid[4] && port_kind[4][POP])
                                       || (ready_s4 && active_s4 && class_s4 == event_class_s4))
    else $error("voqs_pipeline: pop of queue %0d that is not ready or not on the wheel", port_queue[4]);
  one_request: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(cfg_valid && cfg_open))
    else $error("voqs_pipeline: configuration request while another is open");
  no_take_in_sweep: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                     !sweep || (grant_take == '0 && backlog_take == '0))
    else $error("voqs_pipeline: ingress taken during the sweep");
  // synopsys translate_on

endmodule
