# Slice constraints shared by every mode
# Units are the kit's Liberty units, ps and fF. Each mode file sets voqs_mode
# and then reads this file.

# Core clock, or the shift clock on the same pin
if {$voqs_mode eq "shift"} {
  set clock_name scan_clk
  set period 5000
} else {
  set clock_name clk
  set period 851
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock_name]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files twice as much, because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Test pins by mode
switch $voqs_mode {
  func - bist {
    # Functional clocking: no scan path and no test bypass
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: every register loads from its scan input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # At-speed capture: test clocking with the functional data paths
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads at the slice pins
set inputs [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 4 [all_outputs]

# Port budgets
# Slice ports are registered on both sides of the boundary. Each side gets
# 40% of the period and the wire between them 20%, so the slice sees 60% of
# the period outside its pins, counted from its mean clock arrival.
source /opt/signoff/sdc.tcl
set budget [expr {0.6 * $period}]
set outside [at_mean_arrival $clock_name]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Test pins in the flow
# scan_en and test_mode change only while both clocks are stopped, and the
# sign-off modes hold them by case analysis. The layout constraints leave
# them free for hold repair, so here they arrive with the clock edge and
# take no share of the period.
if {$voqs_mode eq "layout"} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -max 0 $test_pins
  set_input_delay {*}$outside -min 0 $test_pins
}
