diff --git a/constraints/voqs_top.sdc b/constraints/voqs_top.sdc
index 3d463f7..8f38ca4 100644
--- a/constraints/voqs_top.sdc
+++ b/constraints/voqs_top.sdc
@@ -177,8 +177,28 @@ if {$voqs_mode eq "shift"} {
   set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
 }
 
-# Bound the reset pins
+# Bound the reset pins to their synchronizers
 # Both are asserted asynchronously and enter two-flop synchronizers in both
 # clocks, so only the first stage's setup is bounded and hold is not checked.
-set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
-set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
+set reset_syncs [get_cells {u_core_reset_sync.meta* u_core_reset_fab_sync.meta* u_fab_reset_sync.meta* u_fab_reset_core_sync.meta*}]
+set reset_first_stages [get_pins -of_objects $reset_syncs -filter "name == D"]
+set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}] -to $reset_first_stages
+set_false_path -hold -from [get_ports {rst_n fab_rst_n}] -to $reset_first_stages
+
+# Bound the fabric reset pin's path to ahb_readyout
+# The pin also holds ahb_readyout high, through two gates, while the
+# synchronized fabric reset is asserted. The bus releases HRESETn from a
+# fab_clk edge, so the pin gets the 1.0 ns of an AHB input, the port keeps its
+# 1.0 ns output delay, and 0.5 ns of the period is left inside. Hold is
+# checked against the same edge.
+if {$voqs_mode ne "shift"} {
+  set_max_delay 1500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
+  set_min_delay 0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
+} else {
+  # In shift the tester changes fab_rst_n with the other inputs, after it has
+  # read the outputs in the last fifth of the cycle, so the level that the
+  # pin gives ahb_readyout is first read one shift cycle later. The top bench
+  # asserts that fab_rst_n holds still through shift.
+  set_multicycle_path 2 -setup -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
+  set_multicycle_path 1 -hold -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
+}
diff --git a/constraints/voqs_top_bist.sdc b/constraints/voqs_top_bist.sdc
index 74c7e8b..91c0568 100644
--- a/constraints/voqs_top_bist.sdc
+++ b/constraints/voqs_top_bist.sdc
@@ -5,4 +5,4 @@
 # times the top's BIST sequencing with functional clocking.
 
 set voqs_mode bist
-source constraints/voqs_top.sdc
+source build/voqs_top_1_2/src/constraints/voqs_top.sdc
diff --git a/constraints/voqs_top_capture.sdc b/constraints/voqs_top_capture.sdc
index d60bceb..83bd3d8 100644
--- a/constraints/voqs_top_capture.sdc
+++ b/constraints/voqs_top_capture.sdc
@@ -1,4 +1,4 @@
 # Top, at-speed capture mode
 
 set voqs_mode capture
-source constraints/voqs_top.sdc
+source build/voqs_top_1_2/src/constraints/voqs_top.sdc
diff --git a/constraints/voqs_top_func.sdc b/constraints/voqs_top_func.sdc
index c85f852..2c3fa5e 100644
--- a/constraints/voqs_top_func.sdc
+++ b/constraints/voqs_top_func.sdc
@@ -1,4 +1,4 @@
 # Top, functional mode
 
 set voqs_mode func
-source constraints/voqs_top.sdc
+source build/voqs_top_1_2/src/constraints/voqs_top.sdc
diff --git a/constraints/voqs_top_layout.sdc b/constraints/voqs_top_layout.sdc
index afa6688..dd6bc84 100644
--- a/constraints/voqs_top_layout.sdc
+++ b/constraints/voqs_top_layout.sdc
@@ -3,4 +3,4 @@
 # Synthesis, placement and repair run with test_mode and scan_en free, so
 # the functional and scan paths are repaired together.
 set voqs_mode layout
-source constraints/voqs_top.sdc
+source build/voqs_top_1_2/src/constraints/voqs_top.sdc
diff --git a/constraints/voqs_top_shift.sdc b/constraints/voqs_top_shift.sdc
index cc3bddc..145a456 100644
--- a/constraints/voqs_top_shift.sdc
+++ b/constraints/voqs_top_shift.sdc
@@ -1,4 +1,4 @@
 # Top, scan shift mode
 
 set voqs_mode shift
-source constraints/voqs_top.sdc
+source build/voqs_top_1_2/src/constraints/voqs_top.sdc
