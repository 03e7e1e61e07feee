# Top detailed route

source flow/common/open.tcl
source flow/voqs_top/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks, within the signal layers
set reports $::env(FLOW_BUILD)/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Check antennas, which the kit defines none of
check_antennas -report_file $reports/9_route_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
stage_reports 9_route
