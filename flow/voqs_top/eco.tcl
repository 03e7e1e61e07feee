# Top routed repair

source flow/common/open.tcl
source flow/voqs_top/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed top on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)_before.spef
read_spef $::env(FLOW_OUTPUT)_before.spef
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: routed worst setup slack %.2f ps, hold %.2f ps" $setup_slack $hold_slack]

# Repair only what misses
# A repair round reroutes every net that it touches, so a top that meets
# timing on its routed wires goes on unchanged.
if {$setup_slack < 0 || $hold_slack < 0} {
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin

  # Legalize with the unchanged cells locked in place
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
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets $net
      }
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed_nets] nets to route again"

  # Route the changed nets, then fill again
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $::env(FLOW_BUILD)/reports/11_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement $fill_cells
  global_connect
  check_placement
} else {
  puts "eco: no change, the routed top is kept"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
stage_reports 11_eco
