# Slice scan chains

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl
source flow/common/scan_chain.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Collect the scan flops where they stand, spares left out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[box_center [$inst getBBox]]]
  }
}
set total [llength $flops]
if {$total < 4} {
  error "stitch: only $total scan flops found"
}

# Split west and east at the median
# Each chain gets an even length where the count allows, because every
# flop passes its bit on inverted (QN), and an even chain then delivers
# scan_in unchanged at scan_out.
set flops [lsort -real -index 1 $flops]
set west_count [expr {$total / 2}]
if {$west_count % 2 && ($total - $west_count) % 2} {
  incr west_count -1
}
set halves [list [lrange $flops 0 [expr {$west_count - 1}]] [lrange $flops $west_count end]]

set chain_report [open $::env(FLOW_BUILD)/reports/6_stitch_chains.txt w]
puts $chain_report "chain position flop x_um y_um inverted"
set ties {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

foreach chain {0 1} {
  set in_port scan_in\[$chain\]
  set out_port scan_out\[$chain\]
  set in_xy [port_center $in_port]
  set out_xy [port_center $out_port]

  # Order the chain in bands, from the end nearer its pins
  # An even band count puts both chain ends on the north edge, by the pins.
  lassign [band_order [lindex $halves $chain] $scan_band_width] bands order
  set order [end_off_synchronizers [orient_order $order $in_xy $out_xy]]

  # Buffer scan_in next to its pin
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_input$chain]
  $in_buffer setLocation [expr {round([lindex $in_xy 0] * $dbu)}] \
    [expr {round(([lindex $in_xy 1] - 2.0) * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set first [odb::dbNet_create $block scan_chain${chain}_in]
  [$in_buffer findITerm Y] connect $first

  # Join the flops and drive scan_out from the last, in place of its tie
  set last [link_flops $first $order $chain_report $chain]
  lappend ties [drive_port $out_port $last]

  set length [llength $order]
  puts "stitch: chain $chain, $in_port to $out_port, $length flops in $bands bands,\
    scan_out [expr {$length % 2 ? "inverted" : "not inverted"}]"
}
close $chain_report
remove_idle_ties $ties
global_connect

# Repair the loads that the chains added, then legalize the new buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Reports
set reports $::env(FLOW_BUILD)/reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_stitch_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
