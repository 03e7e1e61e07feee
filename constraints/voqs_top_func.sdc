# Top, functional mode

set voqs_mode func
source constraints/voqs_top.sdc
