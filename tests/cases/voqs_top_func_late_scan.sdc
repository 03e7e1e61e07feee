# Top, functional mode, with the scan inputs 100 ps late

set voqs_mode func
source constraints/voqs_top.sdc

# Delay the scan inputs past their share
set_input_delay {*}$outside -max 440 $scan_data_in
