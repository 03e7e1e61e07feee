# Top timing view of one corner

# Drop the top's driving cells
# The top's SDC sets them in every mode, and a model would count the clock
# pin's driver into every arc. set_driving_cell is made a no-op for this
# session before the shared script reads the functional constraints.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source flow/common/abstract_lib.tcl
