# Layout picture

source flow/common/lefs.tcl
read_def $::env(FLOW_INPUT)

# Show cells, macros and pins without the supply wires
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_OUTPUT)
puts "picture: wrote $::env(FLOW_OUTPUT)"
