# Scheduler slice: sign-off configuration
include = "signoff/voqs_slice.limits.toml"
design = "designs/voqs_slice.json"

[files]
synth = "build/voqs_slice/1_synth.v"
def = "build/voqs_slice/12_finish.def"
gds = "build/voqs_slice/12_finish.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/voqs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqs_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voqs_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/voqs_slice_bist.sdc"]

# Port budgets: each side of the slice boundary gets 40% of the period
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.3404]
output_ns = [0.0, 0.3404]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and their chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.2
