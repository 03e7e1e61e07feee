# Top, memory BIST mode

# The wrappers' BIST select lies inside the slices, which this level times
# by their Liberty views, so no case analysis can reach it here. The mode
# times the top's BIST sequencing with functional clocking.

set voqs_mode bist
source constraints/voqs_top.sdc
