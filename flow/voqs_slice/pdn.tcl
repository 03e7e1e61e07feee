# Slice power grid

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl

read_db $::env(FLOW_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows, M5 straps run over the cells and the macros, and
# the M6 straps are the block's supply pins, where the level above lands.
# The M5 to M6 vias get an 80 nm cut pitch, because pdngen's default arrays
# put cuts 34 nm apart and the deck's via spacing asks for 45.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}

# Register file rails
# Each macro's M4 rails run across its width, so the M5 straps above it
# join every rail without a ring.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
