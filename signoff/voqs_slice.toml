# Scheduler slice: sign-off configuration
include = ["signoff/voqs_slice.limits.toml", "signoff/voqs_slice.common.toml"]

# Functional case: each register file at its full-rate power, over the
# workload's full-rate window
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.2
