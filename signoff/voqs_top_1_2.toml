# Scheduler top, release 1.2: sign-off configuration
include = ["signoff/voqs_top.limits.toml", "signoff/voqs_top.common.toml"]

design = "designs/voqs_top_1_2.json"

[files]
synth = "build/voqs_top_1_2/1_synth.v"
def = "build/voqs_top_1_2/13_eco.def"
gds = "build/voqs_top_1_2/13_eco.gds"

[[mode]]
name = "func"
sdc = ["build/voqs_top_1_2/src/constraints/voqs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/voqs_top_1_2/src/constraints/voqs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/voqs_top_1_2/src/constraints/voqs_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["build/voqs_top_1_2/src/constraints/voqs_top_bist.sdc"]

# Both reset pins are asserted asynchronously
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_fab_sync.meta", "u_fab_reset_sync.meta", "u_fab_reset_core_sync.meta"]
reason = "outside pins, each released through two-flop synchronizers in both clocks"

# The fabric reset pin's path to ahb_readyout ends at a port, where no
# register captures it, so the crossing search finds no crossing on it and an
# entry for it would match nothing. The constraints bound it on their own
# (set_max_delay and set_min_delay in fab_clk, a multicycle in shift).

# In shift the tester drives fab_rst_n with the other inputs, after the last
# group has sampled, which the pin's multicycle path to ahb_readyout counts on
[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [3.9, 4.3]

# Metal-only change on release 1.1's base layers
# The changed nets use M1 to M4 and the vias between them, so every layer
# above keeps its mask.
[frozen]
start = "build/voqs_top/12_finish.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes the AHB reset behaviour and REVISION in metal alone, with the spare cells and REVISION ties of release 1.1"

# No cell added, removed, moved or resized, and only the named nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change names 11 nets (build/voqs_top_1_2/reports/eco_nets.txt)
[[goal]]
figure = "nets_rerouted"
min = 11
max = 11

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
