# Slice layout settings

# Outline in um, portrait 1:1.5
# Sized from the first synthesis: 40,028 cells of 5,505 um2, 6,064 um2 once
# the flops are scan flops, with 2,715 um2 of register files, taps and port
# buffers, at 63% of the core.
set die_width   99.0
set die_height  148.5
set core_margin 1.08

# Macro columns
# Stacked register files keep a gap of two rows, and rows stop one um short
# of a macro on every side.
set macro_gap    0.54
set macro_halo_x 1.0
set macro_halo_y 0.54

# Pins in the middle of the north edge, which faces the spine
set pin_span   56.0
set pin_layers {M3 M5}

# Routing
set signal_layers M2-M6
set clock_layers  M4-M6

# Placement
set place_density 0.70
set tap_distance  25
