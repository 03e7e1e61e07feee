# Top fill

source flow/common/open.tcl
source flow/voqs_top/settings.tcl

read_db $::env(FLOW_INPUT)

# Fill every gap in the spine rows and tie the fillers to the rails
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
