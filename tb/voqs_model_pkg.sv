// Scheduler reference model

package voqs_model_pkg;

  localparam int QUEUES  = 8192;
  localparam int PORTS   = 1024;
  localparam int CLASSES = 8;

  localparam longint BALANCE_MAX = 64'd16777215;
  localparam longint BUDGET_MAX  = 64'd524287;
  localparam longint COST_MAX    = 64'd1073741823;

  // Cost of a command in core cycles
  function automatic longint command_cost(input longint budget, input longint rate);
    longint cost;
    cost = (budget * rate + 255) / 256;
    if (cost > COST_MAX)
      cost = COST_MAX;
    return cost;
  endfunction

  // Command fields
  function automatic int command_queue(input logic [47:0] command);
    return int'(command[47:35]);
  endfunction

  function automatic longint command_budget(input logic [47:0] command);
    return longint'(command[34:16]);
  endfunction

  function automatic int command_stamp(input logic [47:0] command);
    return int'(command[15:0]);
  endfunction

  // Grant and backlog items
  function automatic logic [31:0] make_item(input int queue, input longint credit);
    logic [31:0] item;
    item[31:19] = queue[12:0];
    item[18:0]  = credit[18:0];
    return item;
  endfunction

  class voqs_model;

    // Error log
    string  name;
    int     errors;
    int     error_limit = 20;

    // Time base calibration: the cycle at which the time base read 0 lies
    // between origin and origin_high
    longint origin;
    longint origin_high;

    // Per-queue state
    longint balance [QUEUES];
    longint grant_credit [QUEUES][$];
    longint grant_cycle [QUEUES][$];
    longint update_cycle [QUEUES][$];
    longint last_decision [QUEUES];
    longint served [QUEUES];

    // Per-port state
    longint rate [PORTS];
    bit     rate_valid [PORTS];
    longint rate_cycle [PORTS];
    longint next_eligible [PORTS];
    longint last_time [PORTS];
    longint class_served_cycle [PORTS][CLASSES];
    longint port_commands [PORTS];

    // Round-robin slack: cycles for a grant or update to reach its port, two
    // full ingress FIFOs of 16 taken at every other cycle plus the latency
    int     round_robin_slack = 96;

    // A grant accepted this many cycles before the earliest possible decision
    // has reached its record, so the budget must include it
    int     grant_settle_cycles = 200;

    // Totals
    longint commands;
    longint grants;
    longint updates;

    function new(string name = "model");
      this.name = name;
      errors = 0;
      clear(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %s: %s", name, message);
    endfunction

    // Clear all scheduling state, as core reset and BIST do
    function void clear(longint cycle);
      for (int q = 0; q < QUEUES; q++) begin
        balance[q] = 0;
        grant_credit[q].delete();
        grant_cycle[q].delete();
        update_cycle[q].delete();
        last_decision[q] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        rate[p] = 0;
        rate_valid[p] = 0;
        rate_cycle[p] = 0;
        next_eligible[p] = 0;
        last_time[p] = -1;
        for (int c = 0; c < CLASSES; c++)
          class_served_cycle[p][c] = -1;
      end
    endfunction

    // Restart the time base count at core reset release
    function void set_origin(longint cycle);
      origin = cycle;
      origin_high = 64'h7FFF_FFFF_FFFF;
    endfunction

    // Time base at a cycle, never later than the true value
    function longint time_floor(longint cycle);
      if (cycle <= origin_high)
        return 0;
      return cycle - origin_high;
    endfunction

    // The sweep after BIST writes the running time base into every NE
    function void sweep_ports(longint now);
      for (int p = 0; p < PORTS; p++)
        next_eligible[p] = now;
    endfunction

    // Time base value from a 16-bit stamp seen at a cycle
    function longint unwrap(int stamp, longint cycle);
      longint expected;
      expected = cycle - origin;
      return expected - ((expected - longint'(stamp)) & 64'hFFFF);
    endfunction

    // Accepted grant
    function void grant(int queue, longint credit, longint cycle);
      grants++;
      grant_credit[queue].push_back(credit);
      grant_cycle[queue].push_back(cycle);
    endfunction

    // Accepted backlog update
    function void update(int queue, longint cycle);
      updates++;
      update_cycle[queue].push_back(cycle);
    endfunction

    // Rate write, taken from the start of its access
    function void set_rate(int port, longint inverse_rate, bit valid, longint cycle);
      rate[port] = inverse_rate;
      rate_valid[port] = valid;
      rate_cycle[port] = cycle;
    endfunction

    // Balance after the first count pending grants
    function longint balance_after(int queue, int count);
      longint value;
      value = balance[queue];
      for (int i = 0; i < count; i++) begin
        value += grant_credit[queue][i];
        if (value > BALANCE_MAX)
          value = BALANCE_MAX;
      end
      return value;
    endfunction

    // Apply every pending grant
    function void apply_grants(int queue);
      balance[queue] = balance_after(queue, grant_credit[queue].size());
      grant_credit[queue].delete();
      grant_cycle[queue].delete();
    endfunction

    // Credit that the queue will hold once every grant lands
    function longint credit_total(int queue);
      return balance_after(queue, grant_credit[queue].size());
    endfunction

    // An update accepted after the last command was decided
    function bit fresh_update(int queue);
      return update_cycle[queue].size() != 0 && update_cycle[queue][0] > last_decision[queue];
    endfunction

    // Cycle from which the model knows the queue was ready, or -1
    function longint ready_since(int queue);
      longint data_cycle;
      longint credit_cycle;
      longint value;
      if (!fresh_update(queue))
        return -1;
      data_cycle = update_cycle[queue][0];
      if (balance[queue] > 0)
        credit_cycle = last_decision[queue];
      else begin
        credit_cycle = -1;
        value = 0;
        for (int i = 0; i < grant_credit[queue].size(); i++) begin
          value += grant_credit[queue][i];
          if (value > 0 && credit_cycle < 0)
            credit_cycle = grant_cycle[queue][i];
        end
        if (credit_cycle < 0)
          return -1;
      end
      return data_cycle > credit_cycle ? data_cycle : credit_cycle;
    endfunction

    // Check one dequeue command seen at the port in a cycle
    function void command(logic [47:0] data, longint cycle);
      int     queue;
      int     port;
      int     class_id;
      longint budget;
      longint decided;
      longint latest;
      longint value;
      int     count;
      int     found;
      longint since;
      int     other;
      int     settled;

      queue    = command_queue(data);
      port     = queue >> 3;
      class_id = queue & 7;
      budget   = command_budget(data);
      decided  = unwrap(command_stamp(data), cycle);
      if (cycle - decided < origin_high)
        origin_high = cycle - decided;
      latest   = decided + origin_high;
      commands++;
      served[queue]++;
      port_commands[port]++;

      // Stamp within reach of the time base
      if (cycle - origin_high - decided > 30000)
        fail($sformatf("queue %0d: stamp %0d is %0d cycles old at cycle %0d", queue,
                       command_stamp(data), cycle - origin_high - decided, cycle));

      // Commands of one port in decision order
      if (decided < last_time[port])
        fail($sformatf("queue %0d: stamp %0d older than the port's last %0d", queue, decided,
                       last_time[port]));
      last_time[port] = decided;

      // Port rate valid and eligible
      if (!rate_valid[port] || rate_cycle[port] > latest)
        fail($sformatf("queue %0d: command at time %0d on port %0d without a valid rate", queue,
                       decided, port));
      else if (decided < next_eligible[port])
        fail($sformatf("queue %0d: command at time %0d before port %0d is eligible at %0d (above its rate)",
                       queue, decided, port, next_eligible[port]));

      // Queue had data
      if (update_cycle[queue].size() == 0 || update_cycle[queue][0] > latest)
        fail($sformatf("queue %0d: command at time %0d without a backlog update", queue, decided));
      else
        void'(update_cycle[queue].pop_front());

      // Budget from the balance after some grants in order
      settled = 0;
      while (settled < grant_cycle[queue].size() &&
             grant_cycle[queue][settled] + grant_settle_cycles <= decided + origin)
        settled++;
      found = -1;
      for (count = settled; count <= grant_credit[queue].size(); count++) begin
        if (count > 0 && grant_cycle[queue][count-1] > latest)
          break;
        value = balance_after(queue, count);
        if (value > 0 && (value > BUDGET_MAX ? BUDGET_MAX : value) == budget) begin
          found = count;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("queue %0d: budget %0d at time %0d does not match balance %0d with %0d grants pending (credit %0d)",
                       queue, budget, decided, balance[queue], grant_credit[queue].size(),
                       credit_total(queue)));
        balance[queue] = balance_after(queue, grant_credit[queue].size());
        grant_credit[queue].delete();
        grant_cycle[queue].delete();
        balance[queue] = balance[queue] > budget ? balance[queue] - budget : 0;
      end
      else begin
        balance[queue] = balance_after(queue, found);
        for (int i = 0; i < found; i++) begin
          void'(grant_credit[queue].pop_front());
          void'(grant_cycle[queue].pop_front());
        end
        balance[queue] -= budget;
      end

      // Classes of the port round-robin
      for (int step = 1; step < CLASSES; step++) begin
        other = port * CLASSES + ((class_id + step) % CLASSES);
        since = ready_since(other);
        if (since >= 0 && class_served_cycle[port][class_id] >= 0 &&
            since + round_robin_slack <= class_served_cycle[port][class_id])
          fail($sformatf("queue %0d: served twice while queue %0d waited from cycle %0d", queue,
                         other, since));
      end
      class_served_cycle[port][class_id] = decided + origin;

      // Advance the next-eligible time
      value = decided > next_eligible[port] ? decided : next_eligible[port];
      next_eligible[port] = value + command_cost(budget, rate[port]);
      last_decision[queue] = latest;
    endfunction

    // Every ready queue on an eligible port must have been served by now
    function int check_idle(longint cycle, int low = 0, int high = QUEUES - 1);
      int left;
      int port;
      longint now;
      left = 0;
      now = cycle - origin_high;
      for (int q = low; q <= high; q++) begin
        apply_grants(q);
        port = q >> 3;
        if (fresh_update(q) && balance[q] > 0 && rate_valid[port] && next_eligible[port] + 64 < now) begin
          left++;
          fail($sformatf("queue %0d: ready since cycle %0d with credit %0d and never served", q,
                         update_cycle[q][0], balance[q]));
        end
      end
      return left;
    endfunction

    // Queues that still hold credit and wait for data
    function int needs_update(int queue);
      return credit_total(queue) > 0 && !fresh_update(queue) && rate_valid[queue >> 3];
    endfunction

    // Queues that hold credit and data and wait for their port to be eligible
    function int waits_for_port(int queue, longint cycle);
      return credit_total(queue) > 0 && fresh_update(queue) && rate_valid[queue >> 3] &&
             next_eligible[queue >> 3] + 64 >= cycle - origin_high;
    endfunction

    // Every grant spent at the end
    function void check_drained(int low = 0, int high = QUEUES - 1);
      int left;
      left = 0;
      for (int q = low; q <= high; q++)
        if (credit_total(q) != 0) begin
          left++;
          if (left <= 5)
            fail($sformatf("queue %0d: %0d bytes of credit never spent", q, credit_total(q)));
        end
      if (left > 5)
        fail($sformatf("%0d queues hold unspent credit", left));
    endfunction

  endclass

endpackage
