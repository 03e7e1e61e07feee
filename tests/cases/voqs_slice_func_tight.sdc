# Slice, functional mode, with 200 ps taken off the setup margin

set voqs_mode func
source constraints/voqs_slice.sdc

# Tighten the core clock
set_clock_uncertainty -setup 225 [get_clocks clk]
