# Scheduler top: random-fill shift case of power and IR drop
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
to = ["u_core_reset_sync.meta", "u_core_reset_fab_sync.meta", "u_fab_reset_sync.meta", "u_fab_reset_core_sync.meta"]
reason = "outside pins, each released through two-flop synchronizers in both clocks"

# The fabric reset pin's path to ahb_readyout ends at a port, where no
# register captures it, so the crossing search finds no crossing on it and an
# entry for it would match nothing. The constraints bound it on their own
# (set_max_delay and set_min_delay in fab_clk, a multicycle in shift).

# In shift the tester drives both reset pins with the other inputs, after
# the last group has sampled, which fab_rst_n's multicycle path to
# ahb_readyout counts on
[[timing.port]]
name = ["rst_n", "fab_rst_n"]
modes = ["shift"]
input_ns = [3.9, 4.3]

[vars]
slice_views = "build/voqs_slice/abstract"

# The slice is hardened once and placed eight times
[[macro]]
name = "voqs_slice"
lef = "$slice_views/voqs_slice.lef"
gds = "build/voqs_slice/12_finish.gds"
lib = { slow = "$slice_views/voqs_slice_SS.lib", typical = "$slice_views/voqs_slice_TT.lib", fast = "$slice_views/voqs_slice_FF.lib" }
# The slices shift too, so they are simulated from their final netlist
model = ["build/voqs_slice/12_finish.v"]

# Random data through all 16 chains at the shift clock, once every chain is full
[power]
mode = "shift"
# Each slice draws the 22.0 mW of its own shift case (signoff/voqs_slice_shift.toml)
macro_mw.voqs_slice = 22.01
workload = "test=shift"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"

# The slices' netlists hold fill and tap cells, which have no logic
[sim]
models = ["sim/cells/physical.v"]
