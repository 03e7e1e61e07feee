# Top constraints shared by every mode
# Units are the kit's Liberty units, ps and fF. Each mode file sets voqs_mode
# and then reads this file.

source /opt/signoff/sdc.tcl

# Test pins by mode
switch $voqs_mode {
  func - bist {
    # Functional clocking: the group muxes pass clk and fab_clk
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # At-speed capture: test mode with shift off, so the muxes pass clk
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: the muxes pass the delayed scan clocks
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  layout {
    # Placement and repair leave both pins free of case analysis, so that
    # the functional and scan paths are repaired together. Each pin gets a
    # delay with the core clock below.
  }
}

# Clocks
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$voqs_mode eq "shift"} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]

  # Give each group mux output its own shift clock
  # Group g follows scan_clk through g quarter-period delay steps, which the
  # built tree times as propagated source latency. Before the tree the
  # nominal stagger at the slow corner stands in for it.
  for {set group 0} {$group < 4} {incr group} {
    set mux_out [get_pins "u_test_controller.g_group\\\[$group\\\].u_mux.u_mux/Y"]
    create_generated_clock -name scan_clk_group$group -source [get_ports scan_clk] \
      -master_clock scan_clk -divide_by 1 $mux_out
    if {!$tree_built} {
      set_clock_latency -source [expr {$group * 1250}] [get_clocks scan_clk_group$group]
    }
  }

  # Clock the fabric registers with group 0 during shift
  create_generated_clock -name scan_clk_fabric -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 [get_pins u_test_controller.u_fab_mux.u_mux/Y]
} else {
  create_clock -name clk -period 851 [get_ports clk]
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate typical-only views twice as much
# The register files sit inside the slices, so at this level the query finds
# them only in a flat run.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set grant_in     [get_ports {grant_valid* grant_data*}]
set backlog_in   [get_ports {backlog_valid* backlog_data*}]
set deq_in       [get_ports deq_ready*]
set ahb_in       [get_ports {ahb_sel ahb_addr* ahb_write ahb_trans* ahb_size* ahb_wdata* ahb_ready}]
set scan_data_in [get_ports scan_in*]
set core_out     [get_ports {grant_ready* backlog_ready* deq_valid* deq_data*}]
set ahb_out      [get_ports {ahb_readyout ahb_resp ahb_rdata*}]
set scan_out     [get_ports scan_out*]

if {$voqs_mode eq "shift"} {
  # Shift-mode ports
  # The tester changes every other input late in the shift cycle, after
  # group 3 has sampled, and reads scan_out in the last fifth of the cycle,
  # before group 0's next edge. Times count from group 0's mean clock
  # arrival, where the top's registers and the chain ends are. The resets
  # are held by the tester like the other inputs.
  set tester [at_mean_arrival scan_clk_group0]
  set shift_in [concat $grant_in $backlog_in $deq_in $ahb_in [get_ports {rst_n fab_rst_n}]]
  set_input_delay {*}$tester -max 4300 $shift_in
  set_input_delay {*}$tester -min 3900 $shift_in

  # Drive each chain's input half a period after its group's edge
  # Chain k starts in slice k/2, whose group is (k/2) mod 4, so the bit is
  # held for a whole period around the edge that takes it. The timer pairs
  # the edges before the group delays, which it counts as latency, so the
  # drive time of groups 2 and 3 is given past the period, not wrapped.
  for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {($chain / 2) % 4}]
    set drive [expr {2500 + 1250 * $group}]
    set_input_delay {*}$tester -max $drive [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tester -min $drive [get_ports "scan_in\[$chain\]"]
  }
  set_output_delay {*}$tester -max 1000 [concat $core_out $ahb_out $scan_out]
  set_output_delay {*}$tester -min 0 [concat $core_out $ahb_out $scan_out]

  # Shift captures scan inputs alone
  # With scan_en high every register loads its SI pin, so nothing is
  # captured at a D pin of the top's scan flops. A slice's view times the D
  # pins of its port registers at its functional inputs, which are not
  # captured either. These paths cross groups a quarter period apart and
  # would otherwise show setup and hold misses of whole quarter periods.
  set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"]

  # Nor is anything captured at a clock gate's enable, because scan_en holds
  # every gate open through its test enable. The AHB inputs reach the
  # crossing's gates a quarter period late in the fabric group otherwise.
  set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
  set slices [get_cells -filter "ref_name == voqs_slice" *]
  # Where the slices are linked flat from their netlists, these pins are
  # hierarchical and end no path, so the paths are cut through them.
  set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name !~ scan_in* && name != clk"]
  if {[llength [get_lib_cells -quiet */voqs_slice]]} {
    set_false_path -to $slice_inputs
  } else {
    set_false_path -through $slice_inputs
  }
} else {
  # Credit grants, west edge
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 465 $grant_in
  set_input_delay {*}$outside -min 0 $grant_in
  set_output_delay {*}$outside -max 465 [get_ports grant_ready*]
  set_output_delay {*}$outside -min 0 [get_ports grant_ready*]

  # Backlog updates, east edge
  set_input_delay {*}$outside -max 380 $backlog_in
  set_input_delay {*}$outside -min 0 $backlog_in
  set_output_delay {*}$outside -max 380 [get_ports backlog_ready*]
  set_output_delay {*}$outside -min 0 [get_ports backlog_ready*]

  # Dequeue commands, east edge
  set_input_delay {*}$outside -max 380 $deq_in
  set_input_delay {*}$outside -min 0 $deq_in
  set_output_delay {*}$outside -max 380 [get_ports {deq_valid* deq_data*}]
  set_output_delay {*}$outside -min 0 [get_ports {deq_valid* deq_data*}]

  # Scan ports at speed
  # They carry no function here but reach scan inputs and leave from a
  # functional register, so the chip's side gets 40% of the period, the
  # share of one side of a slice boundary.
  set_input_delay {*}$outside -max 340 $scan_data_in
  set_input_delay {*}$outside -min 0 $scan_data_in
  set_output_delay {*}$outside -max 340 $scan_out
  set_output_delay {*}$outside -min 0 $scan_out

  # AHB-Lite, north edge, on the fabric clock
  set fabric [at_mean_arrival fab_clk]
  set_input_delay {*}$fabric -max 1000 $ahb_in
  set_input_delay {*}$fabric -min 0 $ahb_in
  set_output_delay {*}$fabric -max 1000 $ahb_out
  set_output_delay {*}$fabric -min 0 $ahb_out

  # Test pins in the flow
  # scan_en and test_mode change only while every clock is stopped low, and
  # the sign-off modes hold them by case analysis. Here they arrive with the
  # core clock's edge at its mean arrival and take no share of the period.
  # The fabric clock's registers get a whole fabric period from them, in
  # place of the crossing limit below, which the mean arrival would use up.
  # The group muxes' select (test_mode and scan_en) gets no clock gating
  # check, because it changes only while the clocks are stopped, as the top
  # bench asserts.
  if {$voqs_mode eq "layout"} {
    set test_pins [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -max 0 $test_pins
    set_input_delay {*}$outside -min 0 $test_pins
    set_max_delay 2500 -ignore_clock_latency -from $test_pins -to [get_clocks fab_clk]
    set_disable_inferred_clock_gating [get_cells {u_test_controller.g_group*.u_mux.u_mux u_test_controller.u_fab_mux.u_mux}]
  }

  # Bound the crossings between the core and fabric clocks
  # The request and acknowledge toggles pass two-flop synchronizers and the
  # address, data and response are held until the toggle is seen, so one core
  # period bounds the skew between bits and hold is not checked.
  set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
  set_max_delay 851 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
}

# Bound the reset pins to their synchronizers
# Both are asserted asynchronously and enter two-flop synchronizers in both
# clocks, so only the first stage's setup is bounded and hold is not checked.
set reset_syncs [get_cells {u_core_reset_sync.meta* u_core_reset_fab_sync.meta* u_fab_reset_sync.meta* u_fab_reset_core_sync.meta*}]
set reset_first_stages [get_pins -of_objects $reset_syncs -filter "name == D"]
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_n fab_rst_n}] -to $reset_first_stages

# Bound the fabric reset pin's path to ahb_readyout
# The pin also holds ahb_readyout high, through two gates, while the
# synchronized fabric reset is asserted. The bus releases HRESETn from a
# fab_clk edge, so the pin gets the 1.0 ns of an AHB input, the port keeps its
# 1.0 ns output delay, and 0.5 ns of the period is left inside. Hold is
# checked against the same edge.
if {$voqs_mode ne "shift"} {
  set_max_delay 1500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
  set_min_delay 0 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
} else {
  # In shift the tester changes fab_rst_n with the other inputs, after it has
  # read the outputs in the last fifth of the cycle, so the level that the
  # pin gives ahb_readyout is first read one shift cycle later. The top bench
  # asserts that fab_rst_n holds still through shift.
  set_multicycle_path 2 -setup -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
  set_multicycle_path 1 -hold -from [get_ports fab_rst_n] -to [get_ports ahb_readyout]
}
