# Slice clock tree

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_arrival {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Find the clock net at the registers
# Spare flops have their clock tied low, so they are passed over here and
# in every arrival figure below.
set clock_net NULL
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$clock_net eq "NULL"} {
  error "cts: no register clock net found"
}

# Take the register files' clock gates off the clock net
# The tree builder would balance them with the flops, so they get a branch of
# their own once the register tree stands, and are clocked ahead of it. Each
# register file has a gate on its read clock and one on its write clock.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    set macro [$load getInst]
    if {[[$macro getMaster] isBlock]} {
      lappend macro_clock_pins $iterm
      lappend macro_gates([$macro getName]) $iterm
      lappend macro_sinks([$macro getName]) [$macro getName]/[[$load getMTerm] getName]
    }
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] register file clock gates taken off [$clock_net getName]"
if {[llength $macro_clock_pins] != 2 * [array size macro_gates]} {
  error "cts: expected two clock gates on every register file"
}

# Build the register tree
# Clock wires are estimated as M5, where the tree is routed, because the
# platform's clock value (51 ohm/um) is over twice M5's resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew $clock_max_skew

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Collect the register clock pins
set registers [lmap cell [get_cells -filter "ref_name =~ SDF*" *] {
  expr {[string match spare_* [get_name $cell]] ? [continue] : $cell}
}]
set register_clocks [get_pins -of_objects $registers -filter "name == CLK"]

# Find the tree's first buffer, the one with the earliest arrival
set root NULL
set root_arrival 1e9
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$arrival < $root_arrival} {
    set root_arrival $arrival
    set root $inst
  }
}
if {$root eq "NULL"} {
  error "cts: the tree has no buffers"
}
set source_net [[$root findITerm A] getNet]

# Give the register files a branch of their own beside the tree's root
# A root buffer for each half, beside the tree's own, and a buffer at each
# register file stand for two of the register tree's four buffer levels. The
# branch leaves the register tree's nets as they were, so its balance holds.
lassign [$root getLocation] root_x root_y
set root_x [expr {$root_x / $dbu}]
set root_y [expr {$root_y / $dbu}]
foreach iterm $macro_clock_pins {
  $iterm connect $source_net
  set x [lindex [center [$iterm getBBox]] 0]
  lappend halves([expr {$x < $root_x ? "west" : "east"}]) \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach half [array names halves] {
  insert_buffer -buffer_cell [lindex $macro_clock_buffers end] \
    -load_pins [get_pins $halves($half)] \
    -location [list $root_x $root_y] -buffer_name macro_root_$half -net_name macro_root_$half
}

# Put each register file's buffer two um off its pin edge, on the open side
# The buffer drives the register file's two clock gates.
set macro_buffers {}
foreach name [lsort [array names macro_gates]] {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex [split [lindex $macro_sinks($name) 0] /] end]] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {[$box xMin] / $dbu}]
  set pin_y [expr {[$box yMin] / $dbu}]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
  set pins [lmap iterm $macro_gates($name) {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer_x [expr {$pin_x + 2.0 * $side}]
  set buffer [insert_buffer -buffer_cell [lindex $macro_clock_buffers end] \
    -load_pins [get_pins $pins] -location [list $buffer_x $pin_y] \
    -buffer_name macro_clock -net_name macro_clock]
  lappend macro_buffers [list $buffer $name]

  # Move the gates beside the buffer, so that they drive short wires
  foreach iterm $macro_gates($name) {
    [$iterm getInst] setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  }
}
detailed_placement
estimate_parasitics -placement

# Aim at the mean register arrival as the branch leaves it
set macro_target [expr {[mean_arrival $register_clocks max] - $macro_clock_advance}]
puts [format "cts: register files aimed at %.1f ps at SS" $macro_target]

# Size each register file's buffer and gates to come nearest the aim
# A gate drives 25 fF of macro clock pin, which the smallest gate took with a
# 390 ps slew, so each gate is sized as well.
proc nearest_gate {gate sink} {
  set best_cell {}
  set best_error 1e9
  foreach cell $::macro_clock_gates {
    replace_cell $gate $cell
    set error [expr {abs([get_property [get_pins $sink] arrival_max_rise] - $::macro_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_cell $cell
    }
  }
  replace_cell $gate $best_cell
  return [list $best_cell $best_error]
}

foreach item $macro_buffers {
  lassign $item buffer name
  set gates [lmap iterm $macro_gates($name) \
    {get_cells -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
  set best_error 1e9
  foreach cell $macro_clock_buffers {
    replace_cell $buffer $cell
    set error 0.0
    set sizes {}
    foreach gate $gates sink $macro_sinks($name) {
      lassign [nearest_gate $gate $sink] size gate_error
      lappend sizes $size
      set error [expr {$error + $gate_error}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best [list $cell $sizes]
    }
  }
  replace_cell $buffer [lindex $best 0]
  foreach gate $gates size [lindex $best 1] {
    replace_cell $gate $size
  }
}
detailed_placement
estimate_parasitics -placement

# Report the register files' clock advance, late at SS and early at FF
foreach kind {max min} corner {SS FF} {
  set mean [mean_arrival $register_clocks $kind]
  foreach name [concat {*}[lmap macro [lsort [array names macro_sinks]] {set macro_sinks($macro)}]] {
    set arrival [get_property [get_pins $name] arrival_${kind}_rise]
    puts [format "cts: %s %s clocked %.1f ps ahead of the registers (%.1f ps)" \
      $corner $name [expr {$mean - $arrival}] $mean]
  }
}

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
stage_reports 7_cts

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
