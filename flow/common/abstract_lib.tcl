# Timing view of a level at one corner
# The functional constraints are read without their driving cells, because
# the model would otherwise count the clock pin's driver into every arc.

source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Time a routed level on its extracted wires and built tree, else on estimates
# The hand-off names sign-off's own extraction in place of the router's.
set spef [file rootname $::env(FLOW_INPUT)].spef
if {[info exists ::env(FLOW_SPEF)]} {
  set spef $::env(FLOW_SPEF)
}
set ::clock_tree_built [file exists $spef]
set ::timing_view 1
read_sdc constraints/$::env(FLOW_LEVEL)_func.sdc
if {$::clock_tree_built} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${top}_$corner $::env(FLOW_OUTPUT)
puts "abstract: wrote $::env(FLOW_OUTPUT)"
