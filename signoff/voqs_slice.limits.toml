# VOQ transmit scheduler, slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# Core clock in every mode that runs it at speed
[[timing.clock]]
name = "*"
modes = ["func", "capture", "bist"]
period_ns = 0.851

# Scan shift clock, one staggered group phase
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Dequeue rate during a grant burst, as a share of the pipeline count per cycle
[[goal]]
figure = "bench_burst_drain_pct"
min = 95

# Outline at 63% utilization, 101.52 x 152.28 um, held from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15460
