# Top, at-speed capture mode

set voqs_mode capture
source constraints/voqs_top.sdc
