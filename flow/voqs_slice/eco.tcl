# Slice routed ECO

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed slice on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)_before.spef
read_spef $::env(FLOW_OUTPUT)_before.spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place before the repair
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup to the target and the last hold misses
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_target
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize with the cells that kept their master locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clear the wires of every net whose cells are new, resized or moved
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved, [llength $changed_nets] nets to route again"

# Route the changed nets, then fill again
global_route -end_incremental
set reports $::env(FLOW_BUILD)/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/11_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/11_eco_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
stage_reports 11_eco
