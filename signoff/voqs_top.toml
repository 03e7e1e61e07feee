# Scheduler top: sign-off configuration
include = ["signoff/voqs_top.limits.toml", "signoff/voqs_top.common.toml"]

[vars]
slice_views = "build/voqs_slice/abstract"

# The slice is hardened once and placed eight times
[[macro]]
name = "voqs_slice"
lef = "$slice_views/voqs_slice.lef"
gds = "build/voqs_slice/12_finish.gds"
lib = { slow = "$slice_views/voqs_slice_SS.lib", typical = "$slice_views/voqs_slice_TT.lib", fast = "$slice_views/voqs_slice_FF.lib" }

# Functional case, on the full-rate workload
[power]
mode = "func"
