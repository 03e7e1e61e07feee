# Abstract LEF of a level

source flow/common/lefs.tcl

read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
puts "abstract: wrote $::env(FLOW_OUTPUT)"
