# Top functional constraints with a misnamed port

# Cut the grant inputs under a name that the top does not have
# An integrator's script from another release names the grant valid bus
# grant_vld. Read after the hand-off constraints, it must fail the check.
set_false_path -hold -from [get_ports grant_vld*]
