# Top, functional mode, with a late data derate of 1.75

set voqs_mode func
source constraints/voqs_top.sdc

# Slow the late data paths past the slice pins' share
set_timing_derate -late -data 1.75
