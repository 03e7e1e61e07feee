# Top, layout constraints

# Synthesis, placement and repair run with test_mode and scan_en free of
# case analysis, each with an input delay, so the functional and scan paths
# are repaired together.
set voqs_mode layout
source constraints/voqs_top.sdc
