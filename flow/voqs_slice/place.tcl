# Slice placement

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Global placement, timed against the clock tree still to come
global_placement -timing_driven -virtual_cts -density $place_density

# Add the spare cell clusters ahead of legalization
source flow/common/spare_cells.tcl
estimate_parasitics -placement

# Repair slew, load and wire length, then legalize
repair_design
detailed_placement
improve_placement

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
set reports $::env(FLOW_BUILD)/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -corner SS -format full_clock_expanded \
  > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
