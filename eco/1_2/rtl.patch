diff --git a/rtl/voqs_pkg.sv b/rtl/voqs_pkg.sv
index 0487485..0f97a1a 100644
--- a/rtl/voqs_pkg.sv
+++ b/rtl/voqs_pkg.sv
@@ -58,6 +58,6 @@ package voqs_pkg;
 
   // Revision of the metal layers, read from tie cells
   localparam logic [7:0]  REVISION_MAJOR   = 8'd1;
-  localparam logic [7:0]  REVISION_MINOR   = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR   = 8'd2;
 
 endpackage
diff --git a/rtl/voqs_register_block.sv b/rtl/voqs_register_block.sv
index 5e300e9..4533de8 100644
--- a/rtl/voqs_register_block.sv
+++ b/rtl/voqs_register_block.sv
@@ -5,6 +5,7 @@ module voqs_register_block
 (
   // Fabric clock and resets
   input  logic                          fab_clk,
+  input  logic                          fab_rst_pin_n,
   input  logic                          fab_rst_n,
   input  logic                          core_rst_n_fab,
 
@@ -48,6 +49,8 @@ module voqs_register_block
 
   logic [3:0]  status_fab;
   logic [15:0] revision;
+  logic        slave_readyout;
+  logic        slave_resp;
 
   logic        fab_request;
   logic        fab_write;
@@ -94,8 +97,8 @@ module voqs_register_block
     .ahb_size        (ahb_size),
     .ahb_wdata       (ahb_wdata),
     .ahb_ready       (ahb_ready),
-    .ahb_readyout    (ahb_readyout),
-    .ahb_resp        (ahb_resp),
+    .ahb_readyout    (slave_readyout),
+    .ahb_resp        (slave_resp),
     .ahb_rdata       (ahb_rdata),
     .status          ({status_fab[3:1], status_fab[0] && core_rst_n_fab}),
     .revision        (revision),
@@ -108,6 +111,15 @@ module voqs_register_block
     .response_rdata  (fab_rdata)
   );
 
+  // Hold the bus ready while the fabric reset is asserted
+  // The slave's registers are reset only from the synchronized reset, so the
+  // pin itself ends the high level at its release, before the slave can take
+  // an address phase. The response is cut while the synchronized reset is
+  // asserted, because an ERROR started at its first edge would otherwise end
+  // as half of the two-cycle response.
+  assign ahb_readyout = slave_readyout || (!fab_rst_pin_n && !fab_rst_n);
+  assign ahb_resp     = slave_resp && fab_rst_n;
+
   voqs_register_crossing u_crossing (
     .fab_clk       (fab_clk),
     .fab_rst_n     (fab_rst_n),
diff --git a/rtl/voqs_top.sv b/rtl/voqs_top.sv
index 783ebbc..0228307 100644
--- a/rtl/voqs_top.sv
+++ b/rtl/voqs_top.sv
@@ -216,6 +216,7 @@ module voqs_top
 
   voqs_register_block u_register_block (
     .fab_clk        (fab_group_clk),
+    .fab_rst_pin_n  (fab_rst_n),
     .fab_rst_n      (fab_side_rst_n),
     .core_rst_n_fab (core_rst_n_fab),
     .ahb_sel        (ahb_sel),
