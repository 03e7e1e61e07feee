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

# Pins
# Grants enter at the west end of the spine, backlog and dequeue at the east
# end, and the fabric, test, clock and reset pins on the north edge over the
# middle of the die.
set north_span 140.0
set side_layers  {M4 M6}
set north_layers {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers  M4-M7

# Placement
set place_density 0.55
set tap_distance  25
