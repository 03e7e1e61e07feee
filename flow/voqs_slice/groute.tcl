# Slice global route

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
global_route -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/8_groute_congestion.rpt

# Repair setup and hold on the routed estimates, then route the changes
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/8_groute_congestion.rpt

# Reports
estimate_parasitics -global_routing
stage_reports 8_groute

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
