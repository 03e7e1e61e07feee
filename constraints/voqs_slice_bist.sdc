# Slice, memory bist mode

set voqs_mode bist
source constraints/voqs_slice.sdc

# Hold the register file wrappers on their BIST port
# The BIST engine's enable register selects the BIST inputs of every
# wrapper, and its QN output is low while a March test runs.
set_case_analysis 0 [get_pins -of_objects [get_cells u_bist.bist_en*] -filter "direction == output"]
