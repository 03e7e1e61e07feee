# Slice layout settings

# Outline in um, portrait 1:1.5
# Sized from the first synthesis: 40,028 cells of 5,505 um2, 6,064 um2 once
# the flops are scan flops, with 2,715 um2 of register files, taps and port
# buffers, at 63% of the core. The clock tree and some 1,000 hold buffers
# then took the routed core to 66.3% on a 99.0 x 148.5 um outline, so each
# side is 2.6% longer to bring the routed core back to 63%.
set die_width   101.52
set die_height  152.28
set core_margin 1.08

# Macro columns
# Stacked register files keep a gap of two rows, and rows stop one um short
# of a macro on every side.
set macro_gap    0.54
set macro_halo_x 1.0
set macro_halo_y 0.54

# The inner columns stand 0.35 um apart, because the west one's pins then
# clear the M5 strap pair by 0.44 um. At 0.17 um the router left some 650
# violations along that pin edge.
set inner_column_gap 0.35

# Pins in the middle of the north edge, which faces the spine
set pin_span   56.0
set pin_layers {M3 M5}

# Routing
set signal_layers M2-M6
set clock_layers  M4-M6

# Placement
set place_density 0.70
set tap_distance  25

# Spare cells
# Four columns and six rows of clusters over the 99.4 x 150.1 um core put
# every row place within 12.4 um across and 12.5 um up or down of a cluster
# centre. The stated distance leaves 5 um for the cluster's own spread.
set spare_pitch    25.0
set spare_rows     6
set spare_distance 30.0

# Scan chains
# Bands of about 2.4 um balance each band's climb against the sideways steps
# inside it, for some 3,900 flops over a 49 x 146 um half of the core.
set scan_band_width 2.4

# Clock tree
# The register files are clocked ahead of the flops to cover most of their
# 50 ps hold, at the cost of that much setup into them.
set clock_max_skew      20
set macro_clock_advance 60

# Timing repair
# Hold is repaired 5 ps past zero, because the top's flat timing reads hold
# inside a block a few ps worse than the block does alone.
set hold_margin 5

# Routed repair
# Setup is repaired to 25 ps at SS and hold to 10 ps at FF on the routed
# wires, to leave sign-off's extraction and the top's flat timing some
# margin. The hold paths under 10 ps are short scan paths with setup to
# spare.
set eco_setup_target 25
set eco_hold_margin  10

set macro_clock_buffers {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
}
set macro_clock_gates {
  ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}

# Fill
# Plain fillers of every flavour, because a gap takes the flavour of its
# neighbours, and decap cells placed after routing can break spacing to the
# wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Power grid
# Core pairs of M5 straps come every 2.864 um, a pitch at which one offset
# puts a pair within 0.35 um of each of the four row ends beside the macros.
set core_strap_width    0.12
set core_strap_spacing  0.072
set core_strap_pitch    2.864
set strap_end_clearance 0.03

# Register files draw about 8 mW each, so three pairs of wide straps are
# centred on each, and take the kit's wide M4 to M5 via. Straps of 0.12 um
# get two cuts a rail and left the shaper at 3.2 mV even at 1.6 um.
set macro_strap_width          0.216
set macro_strap_spacing        0.072
set macro_strap_pitch          2.4
set macro_strap_edge_clearance 0.6
