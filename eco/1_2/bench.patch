diff --git a/tb/voqs_top_tb.sv b/tb/voqs_top_tb.sv
index 047623a..84f2e2d 100644
--- a/tb/voqs_top_tb.sv
+++ b/tb/voqs_top_tb.sv
@@ -14,7 +14,7 @@ module voqs_top_tb;
   localparam logic [15:0] ADDR_REVISION    = 16'h0030;
   localparam logic [15:0] ADDR_RATE        = 16'h1000;
   localparam logic [31:0] ID_VALUE         = 32'h564F5153;
-  localparam logic [31:0] REVISION_VALUE   = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE   = 32'h0000_0102;
 
   localparam real RESET_MIN_NS = 10.0;
   localparam int  SWEEP_CYCLES = 128;
@@ -224,6 +224,7 @@ module voqs_top_tb;
   endfunction
 
   realtime rst_fall_time;
+  realtime clk_edge_time = 0;
   always @(negedge rst_n)
     rst_fall_time = $realtime;
 
@@ -236,15 +237,18 @@ module voqs_top_tb;
     cycle = cycle + 1;
 
     // Track the core reset pin. A fall just before an edge may miss the first
-    // synchronizer flop, which moves everything one cycle later.
+    // synchronizer flop, which moves everything one cycle later. So may a
+    // fall at the edge itself, which this block can meet before the fall's
+    // time is recorded.
     if (!rst_n) begin
       reset_edges++;
       reset_seen = 1;
       if (reset_edges == 1)
-        discard_edges = ($realtime - rst_fall_time < 0.02) ? 4 : 3;
+        discard_edges = ($realtime - rst_fall_time < 0.02 || rst_fall_time <= clk_edge_time) ? 4 : 3;
     end
     else
       reset_edges = 0;
+    clk_edge_time = $realtime;
     discard = !rst_n && reset_edges <= discard_edges;
 
     // Ready and valid outputs stay low in reset and through the sweep
@@ -387,23 +391,247 @@ module voqs_top_tb;
                cycle, ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size, ahb_wdata, ahb_readyout, ahb_resp,
                ahb_rdata);
 
-  // AHB slave in fabric reset
-  int      fab_reset_edges;
+  // AHB slave in and out of fabric reset
+  // From the synchronized reset on, ahb_readyout is high and ahb_resp low
+  // until the pin rises. From the rise, both stay low until the slave can
+  // take an address phase, so none is sampled and lost, and ahb_readyout is
+  // high by the fourth edge. A pin edge within 20 ps of a fab_clk edge may
+  // miss the first synchronizer flop, which moves each bound one edge later,
+  // and so may a fall at the edge itself, met here before its time is
+  // recorded.
+  longint  fab_edges = 0;
+  int      fab_reset_edges = 0;
   int      fab_discard_edges = 3;
-  realtime fab_fall_time;
-  always @(negedge fab_rst_n)
+  int      fab_release_edges = -1;
+  int      fab_ready_latest = 4;
+  realtime fab_fall_time = 0;
+  realtime fab_rise_time = 0;
+  realtime fab_edge_time = 0;
+
+  always @(negedge fab_rst_n) begin
     fab_fall_time = $realtime;
+    fab_release_edges = -1;
+  end
+
+  always @(posedge fab_rst_n) begin
+    fab_rise_time = $realtime;
+    fab_release_edges = 0;
+  end
 
   always @(posedge fab_clk) begin
+    fab_edges <= fab_edges + 1;
     if (!fab_rst_n) begin
       fab_reset_edges++;
       if (fab_reset_edges == 1)
-        fab_discard_edges = ($realtime - fab_fall_time < 0.02) ? 4 : 3;
-      if (fab_reset_edges > fab_discard_edges && ahb_readyout !== 1'b0)
-        fail($sformatf("ahb_readyout %b in fabric reset", ahb_readyout));
+        fab_discard_edges = ($realtime - fab_fall_time < 0.02 || fab_fall_time <= fab_edge_time) ? 4 : 3;
+      if (fab_reset_edges >= fab_discard_edges && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
+        fail($sformatf("fab_clk edge %0d after fab_rst_n fell: ahb_readyout %b ahb_resp %b, expected 1 and 0",
+                       fab_reset_edges, ahb_readyout, ahb_resp));
     end
-    else
+    else begin
       fab_reset_edges = 0;
+      if (fab_release_edges >= 0) begin
+        fab_release_edges++;
+        if (fab_release_edges == 1)
+          fab_ready_latest = ($realtime - fab_rise_time < 0.02) ? 5 : 4;
+        if (ahb_readyout === 1'b1) begin
+          if (fab_release_edges <= fab_ready_latest - 2)
+            fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_readyout high before the slave can %s",
+                           fab_release_edges, "take an address phase"));
+          fab_release_edges = -1;
+        end
+        else if (ahb_resp !== 1'b0) begin
+          fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_resp %b with ahb_readyout low",
+                         fab_release_edges, ahb_resp));
+          fab_release_edges = -1;
+        end
+        else if (fab_release_edges >= fab_ready_latest) begin
+          fail($sformatf("fab_clk edge %0d after fab_rst_n rose: ahb_readyout still %b", fab_release_edges,
+                         ahb_readyout));
+          fab_release_edges = -1;
+        end
+      end
+    end
+    fab_edge_time = $realtime;
+  end
+
+  // Check the same levels between the edges
+  always @(negedge fab_clk) begin
+    if (!fab_rst_n && fab_reset_edges >= fab_discard_edges - 1 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
+      fail($sformatf("mid-cycle %0d after fab_rst_n fell: ahb_readyout %b ahb_resp %b, expected 1 and 0",
+                     fab_reset_edges, ahb_readyout, ahb_resp));
+    if (fab_rst_n && fab_release_edges >= 0 && fab_release_edges <= 1 && {ahb_readyout, ahb_resp} !== 2'b00)
+      fail($sformatf("mid-cycle %0d after fab_rst_n rose: ahb_readyout %b ahb_resp %b, expected 0 and 0",
+                     fab_release_edges, ahb_readyout, ahb_resp));
+  end
+
+  // AHB bus monitor
+  // Every address phase that the slave samples and whose data phase ends
+  // with fab_rst_n high throughout must get the answer of the access rules.
+  // A data phase that meets a fabric reset is dropped, since the masters are
+  // in reset with the slave, and is held only to the two-cycle ERROR. A
+  // dropped write to a tracked register may or may not have taken effect,
+  // so its value joins the ones that the next read may return.
+  bit          bus_check = 0;
+  bit          bus_open = 0;
+  bit          bus_dropped = 0;
+  bit          bus_fell = 0;
+  logic [15:0] bus_addr = 0;
+  bit          bus_write = 0;
+  logic [2:0]  bus_size = 0;
+  logic        bus_ready_last = 1'b1;
+  logic        bus_resp_last = 1'b0;
+  longint      bus_checked = 0;
+  longint      bus_dropped_count = 0;
+
+  // Values that the tracked core registers may hold, empty when untracked
+  logic [31:0] granularity_values[$];
+  int          rate_port = -1;
+  logic [31:0] rate_values[$];
+  int          dropped_writes_read = 0;
+  int          dropped_writes_taken = 0;
+
+  // The first address phase after each rise of fab_rst_n
+  bit          bus_wait_first = 0;
+  bit          bus_open_first = 0;
+  bit          bus_first_done = 0;
+  logic [16:0] bus_first_access = 0;
+
+  // The access that a run places at one edge
+  longint      bus_target_edge = -1;
+  logic [15:0] bus_target_addr = 0;
+  bit          bus_target_write = 0;
+  logic [31:0] bus_target_wdata = 0;
+  bit          bus_target_seen = 0;
+
+  function automatic string value_list(logic [31:0] values[$]);
+    string text = "";
+    foreach (values[i])
+      text = {text, i == 0 ? "" : " or ", $sformatf("0x%08h", values[i])};
+    return text;
+  endfunction
+
+  // Answer of one tracked register, either of its possible values when read
+  function automatic void check_tracked(string access, bit write, logic resp, logic [31:0] data,
+                                        ref logic [31:0] values[$]);
+    bit known = 0;
+    if (resp !== 1'b0) begin
+      fail($sformatf("%s: ERROR", access));
+      return;
+    end
+    if (!write) begin
+      foreach (values[i])
+        if (values[i] === data)
+          known = 1;
+      if (!known)
+        fail($sformatf("%s: 0x%08h, expected %s", access, data, value_list(values)));
+      else if (values.size() > 1) begin
+        dropped_writes_read++;
+        if (data !== values[0])
+          dropped_writes_taken++;
+      end
+    end
+    values.delete();
+    values.push_back(data);
+  endfunction
+
+  function automatic void check_bus_answer(logic [15:0] addr, bit write, logic [2:0] size, logic resp,
+                                           logic [31:0] rdata, logic [31:0] wdata);
+    string access;
+    bit    legal;
+    bit    local_register;
+    access = $sformatf("AHB %s 0x%04h size %0d", write ? "write" : "read", addr, size);
+    legal = size == 3'd2 && addr[1:0] == 2'b00 && (addr[15:12] == 4'h1 || addr <= ADDR_REVISION);
+    local_register = addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_REVISION;
+    if (!legal) begin
+      if (resp !== 1'b1)
+        fail($sformatf("%s: ended OKAY, the access rules give ERROR", access));
+    end
+    else if (local_register) begin
+      if (resp !== 1'b0)
+        fail($sformatf("%s: ERROR", access));
+      else if (!write && addr == ADDR_ID && rdata !== ID_VALUE)
+        fail($sformatf("%s: 0x%08h, expected 0x%08h", access, rdata, ID_VALUE));
+      else if (!write && addr == ADDR_REVISION && rdata !== REVISION_VALUE)
+        fail($sformatf("%s: 0x%08h, expected 0x%08h", access, rdata, REVISION_VALUE));
+    end
+    else if (addr == ADDR_GRANULARITY && granularity_values.size() != 0)
+      check_tracked(access, write, resp, write ? {28'd0, wdata[3:0]} : rdata, granularity_values);
+    else if (rate_port >= 0 && addr == ADDR_RATE + 16'(4 * rate_port))
+      check_tracked(access, write, resp, write ? {wdata[31], 7'd0, wdata[23:0]} : rdata, rate_values);
+  endfunction
+
+  // A dropped write to a tracked register
+  function automatic void note_dropped(logic [15:0] addr, bit write, logic [2:0] size, logic [31:0] wdata);
+    if (!write || size != 3'd2)
+      return;
+    if (addr == ADDR_GRANULARITY && granularity_values.size() != 0)
+      granularity_values.push_back({28'd0, wdata[3:0]});
+    else if (rate_port >= 0 && addr == ADDR_RATE + 16'(4 * rate_port))
+      rate_values.push_back({wdata[31], 7'd0, wdata[23:0]});
+  endfunction
+
+  always @(negedge fab_rst_n)
+    bus_fell = 1;
+
+  always @(posedge fab_rst_n)
+    bus_wait_first = 1;
+
+  always @(posedge fab_clk) begin
+    bit     in_reset;
+    longint edge_number;
+    edge_number = fab_edges + 1;
+    in_reset = fab_rst_n !== 1'b1 || bus_fell;
+    bus_fell = 0;
+    if (bus_check) begin
+      // Keep the two-cycle shape of ERROR
+      if ($isunknown({ahb_readyout, ahb_resp}))
+        fail($sformatf("fab_clk edge %0d: ahb_readyout %b ahb_resp %b", edge_number, ahb_readyout, ahb_resp));
+      else if (ahb_readyout && ahb_resp && !(bus_ready_last === 1'b0 && bus_resp_last === 1'b1))
+        fail($sformatf("fab_clk edge %0d: ahb_readyout and ahb_resp high without the ERROR's first cycle",
+                       edge_number));
+      else if (bus_ready_last === 1'b0 && bus_resp_last === 1'b1 && !in_reset && !(ahb_readyout && ahb_resp))
+        fail($sformatf("fab_clk edge %0d: ERROR's first cycle followed by ahb_readyout %b ahb_resp %b",
+                       edge_number, ahb_readyout, ahb_resp));
+
+      // End the open data phase
+      if (bus_open && in_reset)
+        bus_dropped = 1;
+      if (bus_open && ahb_readyout === 1'b1) begin
+        bus_open = 0;
+        if (bus_dropped) begin
+          note_dropped(bus_addr, bus_write, bus_size, ahb_wdata);
+          bus_dropped_count++;
+        end
+        else begin
+          check_bus_answer(bus_addr, bus_write, bus_size, ahb_resp, ahb_rdata, ahb_wdata);
+          bus_checked++;
+          if (bus_open_first)
+            bus_first_done = 1;
+        end
+        bus_open_first = 0;
+      end
+
+      // Take the address phase
+      if (ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_ready === 1'b1) begin
+        bus_open = 1;
+        bus_dropped = in_reset;
+        bus_addr = ahb_addr;
+        bus_write = ahb_write;
+        bus_size = ahb_size;
+        bus_open_first = bus_wait_first && !in_reset;
+        if (bus_open_first) begin
+          bus_wait_first = 0;
+          bus_first_access = {ahb_write, ahb_addr};
+        end
+        if (edge_number == bus_target_edge && ahb_addr == bus_target_addr && ahb_write == bus_target_write)
+          bus_target_seen = 1;
+      end
+    end
+    else
+      bus_open = 0;
+    bus_ready_last = ahb_readyout;
+    bus_resp_last = ahb_resp;
   end
 
   always @(posedge rst_n) begin
@@ -637,6 +865,7 @@ module voqs_top_tb;
       end
     join
     wait_ready();
+    bus_check = 1;
     $display("[%0d] out of reset", cycle);
   endtask
 
@@ -818,6 +1047,76 @@ module voqs_top_tb;
       fail("granularity write: ERROR response");
   endtask
 
+  // Back-to-back transfers for the fabric reset run
+  // Each edge at which ahb_ready is high takes one address phase and puts up
+  // the next: ID reads while the slave is brought idle, then a rotation over
+  // every kind of answer. The transfer sampled at bus_target_edge is the
+  // run's chosen access.
+  bit          stream_on = 0;
+  bit          stream_driving = 0;
+  bit          stream_rotate = 0;
+  int          stream_index = 0;
+  logic [31:0] stream_wdata = 0;
+
+  // Write data that differs from one transfer to the next
+  function automatic logic [31:0] stream_data(logic [15:0] addr, int index);
+    if (addr == ADDR_GRANULARITY)
+      return 32'((3 + 5 * index) % 16);
+    return {1'b1, 7'd0, 24'(24'h40_0000 + 24'h1F3 * 24'(index))};
+  endfunction
+
+  function automatic void stream_transfer(int index, output logic [15:0] addr, output bit write);
+    case (index % 11)
+      0:  begin addr = ADDR_ID;                         write = 0; end
+      1:  begin addr = ADDR_GRANULARITY;                write = 1; end
+      2:  begin addr = ADDR_GRANULARITY;                write = 0; end
+      3:  begin addr = 16'h0002;                        write = 0; end
+      4:  begin addr = ADDR_RATE + 16'(4 * rate_port);  write = 1; end
+      5:  begin addr = ADDR_REVISION;                   write = 0; end
+      6:  begin addr = ADDR_RATE + 16'(4 * rate_port);  write = 0; end
+      7:  begin addr = 16'h0040;                        write = 1; end
+      8:  begin addr = ADDR_STATUS;                     write = 0; end
+      9:  begin addr = ADDR_REVISION;                   write = 1; end
+      default: begin addr = 16'h0100;                   write = 0; end
+    endcase
+  endfunction
+
+  always @(posedge fab_clk) begin
+    logic [15:0] addr;
+    bit          write;
+    if (ahb_ready === 1'b1 && (stream_on || stream_driving)) begin
+      addr = ADDR_ID;
+      write = 0;
+      if (fab_edges + 2 == bus_target_edge) begin
+        addr = bus_target_addr;
+        write = bus_target_write;
+      end
+      else if (stream_rotate) begin
+        stream_transfer(stream_index, addr, write);
+        stream_index++;
+      end
+      ahb_wdata_next = stream_wdata;
+      stream_wdata   = fab_edges + 2 == bus_target_edge ? bus_target_wdata : stream_data(addr, stream_index);
+      ahb_sel_next   = stream_on;
+      ahb_trans_next = stream_on ? 2'b10 : 2'b00;
+      ahb_addr_next  = addr;
+      ahb_write_next = write;
+      ahb_size_next  = 3'd2;
+      stream_driving = stream_on;
+    end
+  end
+
+  // Wait until offset ns after a numbered rising edge of fab_clk
+  task automatic at_fab_edge(longint edge_number, real offset);
+    longint from = offset < fab_period_ns / 2.0 ? edge_number - 1 : edge_number;
+    do
+      @(negedge fab_clk);
+    while (fab_edges < from);
+    if (fab_edges != from)
+      fail($sformatf("bench: fab_clk edge %0d passed before its fabric reset edge was placed", from));
+    #(offset + fab_period_ns * real'(edge_number - from) - fab_period_ns / 2.0);
+  endtask
+
   // ---------------------------------------------------------------
   // Traffic
   // ---------------------------------------------------------------
@@ -1301,6 +1600,115 @@ module voqs_top_tb;
     drain_and_check();
   endtask
 
+  // Fabric reset at every phase of fab_clk, with an access in every address phase
+  // The pin falls and rises at each offset after a fab_clk edge. An illegal
+  // access, a core read or a core write is sampled at one of the edges from
+  // two before the fall to the one after the synchronized reset falls (edge
+  // 2 after the fall), that edge included.
+  task automatic test_fabric_reset();
+    real         offsets[9] = '{0.005, 0.1, 0.7, 1.0, 1.3, 1.9, 2.3, 2.47, 2.495};
+    longint      rate;
+    longint      first;
+    int          length;
+    int          ready_edges;
+    int          resets = 0;
+    int          first_counts[int];
+    logic [31:0] rdata;
+    logic        resp;
+
+    start_up();
+    rate_port = $urandom_range(PORTS - 1);
+    rate = 24'h40_0000 + $urandom_range(24'h3F_FFFF);
+    write_rate(rate_port, rate);
+    write_granularity(9);
+    granularity_values = '{32'd9};
+    rate_values = '{{1'b1, 7'd0, rate[23:0]}};
+    expect_read(ADDR_REVISION, REVISION_VALUE);
+    stream_on = 1;
+
+    foreach (offsets[f]) begin
+      $display("[%0d] fabric_reset: fall %0.3f ns after a fab_clk edge, rise at every offset", cycle, offsets[f]);
+      foreach (offsets[r]) begin
+        // Bring the slave idle behind ID reads
+        stream_rotate = 0;
+        ready_edges = 0;
+        while (ready_edges < 2) begin
+          @(negedge fab_clk);
+          if (ahb_readyout === 1'b1)
+            ready_edges++;
+        end
+
+        // Choose the access and the edge that samples it
+        case (r % 3)
+          0: begin
+            bus_target_addr = f % 2 ? 16'h0040 : 16'h0002;
+            bus_target_write = f % 2;
+          end
+          1: begin
+            bus_target_addr = f % 2 ? ADDR_GRANULARITY : ADDR_RATE + 16'(4 * rate_port);
+            bus_target_write = 0;
+          end
+          default: begin
+            bus_target_addr = f % 2 ? ADDR_RATE + 16'(4 * rate_port) : ADDR_GRANULARITY;
+            bus_target_write = 1;
+          end
+        endcase
+        bus_target_wdata = stream_data(bus_target_addr, 100 + resets);
+        first = fab_edges + 4;
+        bus_target_edge = first - 1 + (r / 3 + 2 * f) % 5;
+        bus_target_seen = 0;
+        length = 5 + (f + 2 * r) % 3;
+
+        // Pulse the pin, rotating the transfers once the chosen one is sampled
+        at_fab_edge(first, offsets[f]);
+        fab_rst_n = 0;
+        while (fab_edges < bus_target_edge)
+          @(negedge fab_clk);
+        stream_index = resets;
+        stream_rotate = 1;
+        at_fab_edge(first + length, offsets[r]);
+        bus_first_done = 0;
+        fab_rst_n = 1;
+
+        // Wait for the first access after the rise to be answered, then a few more
+        for (int w = 0; w < 4 * WAIT_LIMIT && !bus_first_done; w++)
+          @(negedge fab_clk);
+        repeat (8) @(negedge fab_clk);
+        if (!bus_target_seen)
+          fail($sformatf("fabric reset %0d: the %s of 0x%04h was not sampled at fab_clk edge %0d of the fall",
+                         resets, bus_target_write ? "write" : "read", bus_target_addr, bus_target_edge - first));
+        if (!bus_first_done)
+          fail($sformatf("fabric reset %0d: no address phase after the rise was answered", resets));
+        else
+          first_counts[int'(bus_first_access)]++;
+        bus_target_edge = -1;
+        resets++;
+      end
+    end
+
+    // Stop the transfers and read back what the resets left
+    stream_on = 0;
+    while (stream_driving)
+      @(negedge fab_clk);
+    repeat (2) @(negedge fab_clk);
+    $display("[%0d] fabric_reset: %0d resets, %0d data phases checked, %0d dropped in reset", cycle, resets,
+             bus_checked, bus_dropped_count);
+    foreach (first_counts[a])
+      $display("[%0d] fabric_reset: first access after the rise, %s 0x%04h, in %0d resets", cycle,
+               a[16] ? "write" : "read", a[15:0], first_counts[a]);
+    expect_read(ADDR_ID, ID_VALUE);
+    expect_read(ADDR_REVISION, REVISION_VALUE);
+    ahb_read(ADDR_GRANULARITY, rdata, resp);
+    ahb_read(ADDR_RATE + 16'(4 * rate_port), rdata, resp);
+    $display("[%0d] fabric_reset: %0d reads after dropped writes, %0d of them found a dropped write's value", cycle,
+             dropped_writes_read, dropped_writes_taken);
+    model.set_rate(rate_port, longint'(rate_values[0][23:0]), rate_values[0][31], cycle);
+    granularity_values.delete();
+    rate_values.delete();
+    rate_port = -1;
+    write_granularity(4);
+  endtask
+
   // Memory BIST in mid-traffic
   task automatic test_bist();
     logic [31:0] rdata;
@@ -1489,6 +1897,15 @@ module voqs_top_tb;
           end
         join_none
 
+  // Hold fab_rst_n through shift
+  // The shift constraints give the pin's path to ahb_readyout two cycles,
+  // which is safe only because the tester keeps the pin still while scan_en
+  // is high. The first assignment at time 0 can meet a scan_en that gate
+  // simulation has filled at random, so it is not judged.
+  always @(fab_rst_n)
+    if (scan_en === 1'b1 && $realtime > 0)
+      fail($sformatf("fab_rst_n went to %b while scan_en is high", fab_rst_n));
+
   // Outputs carry no function in shift, and the chains leave random data in
   // every register, the port registers among them. Only the return to
   // function is checked: the reset entry window, then a block as after
@@ -1506,6 +1923,7 @@ module voqs_top_tb;
     start_up();
 
     $display("[%0d] shift: hold reset and stop the clocks", cycle);
+    bus_check = 0;
     deq_ready_mask = 4'h0;
     rst_n = 0;
     fab_rst_n = 0;
@@ -1549,6 +1967,7 @@ module voqs_top_tb;
     @(negedge clk);
     rst_n = 1;
     wait_ready();
+    bus_check = 1;
     deq_ready_mask = 4'hF;
     expect_read(ADDR_ID, ID_VALUE);
     repeat (4) @(posedge fab_clk);
@@ -1664,6 +2083,16 @@ module voqs_top_tb;
         fail($sformatf("port %0d: class shares from %0d to %0d commands", p, least, most));
     end
     $display("[%0d] classes: %0d to %0d commands a port, %0d expected", cycle, port_least, port_most, expected);
+
+    // Refill behind pins that are ready a quarter of the time
+    // Every pipeline's pop buffer then fills, so walks start while it is full
+    // and wait there while the heads of other slots are read.
+    $display("[%0d] classes: refills with the dequeue pins ready a quarter of the time", cycle);
+    deq_ready_percent = 25;
+    refill_on = 1;
+    wait_cycles(1500);
+    refill_on = 0;
+    deq_ready_percent = 100;
     drain_and_check();
   endtask
 
@@ -2355,7 +2784,13 @@ module voqs_top_tb;
       "workload": test_workload();
       "latency":  test_latency();
       "config":   test_config();
-      "resets":   test_resets();
+      // The design description lists twelve runs, the most that sign-off
+      // takes, so the fabric reset sweep also runs at the end of resets.
+      "resets": begin
+        test_resets();
+        test_fabric_reset();
+      end
+      "fabric_reset": test_fabric_reset();
       "bist":     test_bist();
       "shift":    test_shift();
       "classes":  test_classes();
