# Register clock arrivals of one mode and corner

source flow/common/open.tcl

set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
source $constraints/${level}_$mode.sdc

# Write the early and late arrival of every register that a reference may name
# These are the rising-edge registers that the mean clock arrival counts,
# without macros and the cells that drive a clock. A master clock lists the
# registers of its generated clocks too, which arrive under their own names
# and are written under those.
set file [open $::env(FLOW_OUTPUT).tmp w]
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      continue
    }
    puts $file [list $name $corner [expr {$early - $rise}] [expr {$late - $rise}] [get_full_name $pin]]
    incr count
  }
}
close $file
if {!$count} {
  error "arrivals: no register clock pin in $mode at $corner"
}
file rename -force $::env(FLOW_OUTPUT).tmp $::env(FLOW_OUTPUT)
puts "arrivals: wrote $count register clock pins of $mode at $corner to $::env(FLOW_OUTPUT)"
