# Slice functional constraints with a load set inside a proc

set voqs_mode func
source constraints/voqs_slice.sdc

# Load the outputs through a proc
# The hand-off writer records only the constraints that a file sets at its
# own level, so it must refuse this file rather than leave the load out.
proc load_outputs {load} {
  set_load $load [all_outputs]
}
load_outputs 8
