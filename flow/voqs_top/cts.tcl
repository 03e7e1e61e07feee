# Top clock trees

source flow/common/open.tcl
source flow/voqs_top/settings.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Read the slices' own clock latency from their views
# The tree builder takes it as the slices' insertion delay, so the top's
# registers are clocked that much after the slices' clock pins.
foreach corner {SS FF} {
  set handle [open [lindex $::env(FLOW_MACRO_LIBS_$corner) 0]]
  set view [read $handle]
  close $handle
  set view_latency($corner) 0.0
  regexp {timing_type : max_clock_tree_path;.*?values\("([-0-9.]+),} $view -> view_latency($corner)
  puts [format "cts: the slice view gives %.1f ps of clock latency at %s" $view_latency($corner) $corner]
}
set slice_latency $view_latency(SS)
unset view

# Build the trees of clk and fab_clk
# The four group muxes pass clk in every mode but shift, so one tree of clk
# balances the top's registers and all eight slices. Clock wires are
# estimated on M5, the middle of the clock layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_arrival {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# Sort the register clock pins by clock
# Spare flops have their clock tied low, so they join no tree or group.
set registers [lmap cell [get_cells -filter "ref_name =~ SDF*" *] {
  expr {[string match spare_* [get_name $cell]] ? [continue] : $cell}
}]
set core_pins {}
set fabric_pins {}
foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
  if {"fab_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend fabric_pins $pin
  } else {
    lappend core_pins $pin
  }
}

# Delay the fab_clk tree to the latency of group 0's tree
# In shift both trees hang on group 0's phase, so the fabric registers
# must be clocked with the top's core registers. The fab_clk tree is far
# smaller, and hold buffers at its root make up the difference.
set core_root [get_pins "u_test_controller.g_group\\\[0\\\].u_mux.u_mux/Y"]
set fabric_root [get_pins u_test_controller.u_fab_mux.u_mux/Y]
proc tree_lag {} {
  expr {[mean_arrival $::core_pins max] - [get_property $::core_root arrival_max_rise]
        - [mean_arrival $::fabric_pins max] + [get_property $::fabric_root arrival_max_rise]}
}
set root_inst [$block findInst u_test_controller.u_fab_mux.u_mux]
set root_box [$root_inst getBBox]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set root_xy [list [expr {[$root_box xMin] / $dbu}] [expr {[$root_box yMin] / $dbu}]]
set lag [tree_lag]
set delay_cells 0
set gain $fabric_delay_step
while {$lag > $gain / 2} {
  if {$delay_cells >= 24} {
    error "cts: the fab_clk tree still lags group 0 by $lag ps after $delay_cells cells"
  }
  set root_net [get_full_name [get_nets -of_objects $fabric_root]]
  $root_inst setDoNotTouch 0
  insert_buffer -net $root_net -buffer_cell $fabric_delay_cell -location $root_xy \
    -buffer_name fabric_delay -net_name fabric_delay
  $root_inst setDoNotTouch 1
  estimate_parasitics -placement
  incr delay_cells
  set gain [expr {$lag - [tree_lag]}]
  set lag [expr {$lag - $gain}]
}
foreach inst [$block getInsts] {
  if {[string match fabric_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "cts: %d %s cells at the fab_clk root, the tree now %.1f ps from group 0's" \
  $delay_cells $fabric_delay_cell [expr {-$lag}]]

# Report the clock arrivals at the registers and the slices
foreach kind {max min} corner {SS FF} {
  set core [mean_arrival $core_pins $kind]
  puts [format "cts: %s top registers on clk at %.1f ps on average (%d), on fab_clk at %.1f ps (%d)" \
    $corner $core [llength $core_pins] [mean_arrival $fabric_pins $kind] [llength $fabric_pins]]
  foreach inst [get_cells -filter "ref_name == voqs_slice" *] {
    set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_${kind}_rise]
    puts [format "cts: %s %s clock pin at %.1f ps, its registers %.1f ps from the top's" $corner \
      [get_full_name $inst] $arrival [expr {$arrival + $view_latency($corner) - $core}]]
  }
}

# Repair setup, then hold at both corners
# The test pins are free here, so scan paths get hold repair with the
# functional ones.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Time shift in place of the layout constraints
# The shift groups and the hold of chains between the fabric and core
# trees exist only under the shift constraints. The timer holds one set,
# and deleting the clocks takes their port delays and exceptions along.
delete_clock [all_clocks]
read_sdc constraints/voqs_top_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Collect the clock pins of each shift group
# Group g is slices g and g+4, and group 0 also holds the top's registers.
for {set group 0} {$group < 4} {incr group} {
  set members($group) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "voqs_slice"} {
    regexp {\[(\d+)\\?\]} $name -> slice
    lappend members([expr {$slice % 4}]) [list [get_pins [get_full_name [get_cells $name]]/clk] $slice_latency]
  } elseif {[string match SDF* $master] && ![string match spare_* $name]} {
    lappend members(0) [list [get_pins [get_full_name [get_cells $name]]/CLK] 0.0]
  }
}

proc group_arrival {group} {
  set sum 0.0
  foreach member $::members($group) {
    lassign $member pin latency
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $latency}]
  }
  expr {$sum / [llength $::members($group)]}
}

# Tune each delay chain to a quarter of the shift period at SS
# The chain cells start fast and are swapped one at a time to the slow
# flavour until the group comes a quarter period after the one before. The
# chains are cascaded, so they are tuned in order.
set fast [[ord::get_db] findMaster [lindex $chain_masters 0]]
set slow [[ord::get_db] findMaster [lindex $chain_masters 1]]
set previous [group_arrival 0]
for {set group 1} {$group < 4} {incr group} {
  set cells [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match u_test_controller.u_delay_$group.* [$inst getName]] ? $inst : [continue]}
  }]]
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst swapMaster $fast
  }
  set step [expr {[group_arrival $group] - $previous}]
  set swapped 0
  foreach inst $cells {
    if {$step >= $shift_step - $chain_swap_gain / 2} {
      break
    }
    $inst swapMaster $slow
    incr swapped
    set step [expr {[group_arrival $group] - $previous}]
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  puts [format "cts: shift group %d %.1f ps after group %d at SS, %d of %d chain cells slow" \
    $group $step [expr {$group - 1}] $swapped [llength $cells]]
  set previous [group_arrival $group]
}

# Repair hold in shift at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set reports $::env(FLOW_BUILD)/reports
report_checks -path_delay max -group_path_count 5 -corner SS -format end > $reports/7_cts_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF -format end > $reports/7_cts_shift_hold.rpt
puts "cts: shift mode"
report_worst_slack -max
report_worst_slack -min

# Return to the layout constraints
# The shift mode's case analysis and its exceptions on pins stay until
# they are removed by name.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
delete_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == D"]
set slices [get_cells -filter "ref_name == voqs_slice" *]
unset_path_exceptions -to [get_pins -of_objects $slices -filter "direction == input && name !~ scan_in* && name != clk"]
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Reports
report_clock_skew > $reports/7_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -corner SS -format full_clock_expanded \
  > $reports/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner FF -format full_clock_expanded \
  > $reports/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
