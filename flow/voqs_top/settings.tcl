# Top layout settings

# Outline in um
# Four slice columns with channels between them and two slice rows about the
# spine. The die follows from the slice abstract's size.
set margin  8.0
set channel 10.0
set spine   60.0

# Process monitor keep-out in the spine, in um
# The square is centred on the channel between columns 0 and 1 and on the
# spine, so it moves with the outline.
set keepout_size 40.0

# Cells stand this far clear of the keep-out's sides, in um, so that the
# router has room to turn the lanes round its corners.
set keepout_clearance 2.0

# Pins
# Grants enter at the west end of the spine, backlog and dequeue at the east
# end, and the fabric, clock, reset and test control pins on the north edge
# over the middle of the die. Each chain's scan_in and scan_out stand on the
# north edge above its slice's column.
set north_span 140.0
set side_layers  {M4 M6}
set north_layers {M5 M7}

# Power grid
# The spine's M5 straps stop this far short of the slices' pins, in um.
set pin_clearance 1.0

# Routing
set signal_layers M2-M7
set clock_layers  M4-M7

# Placement
# Each column's spine stage stands in a region under the middle of its
# slices' port edge, where their pins are, in um.
set place_density 0.55
set stage_region_width  56.0
set stage_region_height 24.0
set tap_distance  25

# Spare cells
# Two rows of clusters along the 60 um spine, in columns at most 25 um
# apart on each side of the keep-out, put every spine place within 15 um
# up or down and 12.5 um across of a cluster centre. The stated distance
# leaves the cluster's own spread, as in the slice.
set spare_pitch    25.0
set spare_rows     2
set spare_distance 30.0

# Scan chains
# Each chain's segment takes a strip of about 27 x 60 um of the spine, and
# bands of 3 um keep its steps short.
set scan_band_width 3.0

# Clock tree
set clock_max_skew 30

# Shift group 0
# The fab_clk tree is delayed to group 0's latency by hold buffers of about
# 67 ps each at SS, so that the fabric registers shift with the core ones.
set fabric_delay_cell HB4xp67_ASAP7_75t_R
set fabric_delay_step 67.0

# Shift clock stagger
# A delay chain of HB4xp67 takes about 88 ps a cell at SS in RVT and 65 ps
# in LVT, with the late derate and its short wires, so each chain mixes the
# two flavours to bring its group a quarter period after the one before.
set shift_step      1250.0
set chain_masters   {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set chain_swap_gain 22.6

# Timing repair
# Hold is repaired 5 ps past zero, as in the slice, for the few ps that
# flat timing and extraction can take. Setup is repaired 20 ps past zero at
# global route, because extraction after detailed routing read up to 20 ps
# worse than the estimates there.
set hold_margin  5
set setup_margin 20

# Routed repair
# The routed top is brought to 30 ps of setup at SS, to leave sign-off's
# extraction and the hand-off views some margin, and hold buffers are only
# taken out while their hold paths keep 5 ps past the hold margin.
set eco_setup_target 30
set eco_hold_guard   5

# Fill
# Plain fillers of every flavour, as in the slice, because decap cells
# placed after routing can break spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
