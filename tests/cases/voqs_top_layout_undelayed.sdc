# Top layout constraints with one output left without a delay
set voqs_mode layout
source constraints/voqs_top.sdc
unset_output_delay -clock fab_clk [get_ports {ahb_rdata[0]}]
