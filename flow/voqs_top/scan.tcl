# Top scan flop swap

source flow/common/open.tcl

read_db $::env(FLOW_INPUT)

source flow/common/scan_swap.tcl
global_connect

report_design_area
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
