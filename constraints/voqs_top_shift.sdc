# Top, scan shift mode

set voqs_mode shift
source constraints/voqs_top.sdc
