# Slice layout constraints
# Placement and repair run with test_mode and scan_en free, so the functional
# and scan paths are repaired together. The sign-off modes then hold the two
# pins by case analysis.

set voqs_mode layout
source constraints/voqs_slice.sdc
