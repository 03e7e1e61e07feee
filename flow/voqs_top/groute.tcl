# Top global route

source flow/common/open.tcl
source flow/voqs_top/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
# M8 and M9 carry the supply mesh alone, and the keep-out's obstructions
# close M1 to M7 over the process monitor.
set congestion $::env(FLOW_BUILD)/reports/8_groute_congestion.rpt
global_route -verbose -congestion_report_file $congestion

# Repair setup and hold on the routed estimates, then route the changes
# Setup is repaired past zero, because extraction after detailed routing
# read up to 20 ps worse than these estimates.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file $congestion

# Reports
estimate_parasitics -global_routing
stage_reports 8_groute

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
