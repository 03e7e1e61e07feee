# Scheduler slice: random-fill shift case of power and IR drop
include = ["signoff/voqs_slice.limits.toml", "signoff/voqs_slice.common.toml"]

# Random data through both chains at the shift clock, once both are full
# The register files' enables come from scan flops and toggle at random, so
# each is taken at an access every shift cycle: its full-rate power scaled
# by 200 MHz over 1,175 MHz.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.306
macro_mw.fakeregfile_64x64 = 0.204
