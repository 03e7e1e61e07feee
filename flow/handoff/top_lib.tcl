# Top timing view of one corner

# Drop the top's driving cells
# The top's SDC sets them in every mode, and a model would count the clock
# pin's driver into every arc. set_driving_cell is made a no-op for this
# session before the functional constraints are read.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Write the view with the release's own constraints
# The shared view script reads constraints/, which holds release 1.1's
# files, so its steps are repeated here with the release's folder.
source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Time the routed top on its extracted wires and built tree, else on estimates
set spef [file rootname $::env(FLOW_INPUT)].spef
if {[info exists ::env(FLOW_SPEF)]} {
  set spef $::env(FLOW_SPEF)
}
set ::clock_tree_built [file exists $spef]
set ::timing_view 1
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
read_sdc $constraints/$::env(FLOW_LEVEL)_func.sdc
if {$::clock_tree_built} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${top}_$corner $::env(FLOW_OUTPUT)
puts "abstract: wrote $::env(FLOW_OUTPUT)"
