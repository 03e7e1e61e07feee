# VOQ transmit scheduler, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Core clock in every mode that runs it at speed
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.851

# Fabric clock, asynchronous to the core clock
[[timing.clock]]
name = "fab_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.5

# Scan shift clocks and their staggered group phases
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Credit grants from the fabric interface
[[timing.port]]
name = "grant_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

# Backlog updates from the enqueue manager
[[timing.port]]
name = "backlog_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Dequeue commands to the packet buffer
[[timing.port]]
name = "deq_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# AHB-Lite register port on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained dequeue commands per 1000 cycles under full-rate traffic
[[goal]]
figure = "bench_dequeues_per_kcycle"
min = 3800

# Grant to dequeue command for an idle, backlogged queue on an eligible port
[[goal]]
figure = "bench_grant_latency_cycles"
max = 18

# Outline of eight slices about the spine, 452.08 x 380.56 um, held from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 172044
