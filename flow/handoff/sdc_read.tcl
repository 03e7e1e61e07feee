# Flat constraints as the timer reads them back

source flow/common/open.tcl

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_OUTPUT)
write_sdc -no_timestamp -digits 6 $::env(FLOW_READ_SDC)
puts "sdc: read $::env(FLOW_OUTPUT) back"
