# Timing view of a level at one corner
# The functional constraints are read without their driving cells, because
# the model would otherwise count the clock pin's driver into every arc.

source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
set ::timing_view 1
read_sdc constraints/$::env(FLOW_LEVEL)_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${top}_$corner $::env(FLOW_OUTPUT)
puts "abstract: wrote $::env(FLOW_OUTPUT)"
