# Scheduler top: random-fill shift case of power and IR drop
include = ["signoff/voqs_top.limits.toml", "signoff/voqs_top.common.toml"]

[vars]
slice_views = "build/voqs_slice/abstract"

# Each slice counts with the power of its own shift case
# The slice is hardened once and placed eight times
[[macro]]
name = "voqs_slice"
lef = "$slice_views/voqs_slice.lef"
gds = "build/voqs_slice/12_finish.gds"
lib = { slow = "$slice_views/voqs_slice_SS.lib", typical = "$slice_views/voqs_slice_TT.lib", fast = "$slice_views/voqs_slice_FF.lib" }
report = "build/signoff/voqs_slice_shift/report.json"

# Random data through all 16 chains at the shift clock, once every chain is full
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"
