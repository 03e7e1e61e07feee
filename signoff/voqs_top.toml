# Scheduler top: sign-off configuration
include = ["signoff/voqs_top.limits.toml", "signoff/voqs_top.common.toml"]

design = "designs/voqs_top.json"

[files]
synth = "build/voqs_top/1_synth.v"
def = "build/voqs_top/12_finish.def"
gds = "build/voqs_top/12_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/voqs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voqs_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/voqs_top_bist.sdc"]

# Both reset pins are asserted asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "outside pins, each released through two-flop synchronizers in both clocks"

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
