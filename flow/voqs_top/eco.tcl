# Top routed repair

source flow/common/open.tcl
source flow/voqs_top/settings.tcl
source flow/common/reports.tcl

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Time the routed top on extracted wires
proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUTPUT)_$name.spef
  read_spef $::env(FLOW_OUTPUT)_$name.spef
  set ::setup_slack [worst_slack -max]
  set ::hold_slack [worst_slack -min]
  puts [format "eco: %s worst setup slack %.2f ps, hold %.2f ps" $name $::setup_slack $::hold_slack]
}

# Start a round of edits with every cell's master and place noted
proc begin_edits {} {
  remove_fillers
  array unset ::before
  foreach inst [$::block getInsts] {
    set ::before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
}

# Legalize the new and resized cells and route every net that they touch
# Unchanged cells are locked around the legalization, so only new and
# resized cells move. The nets named in extra_nets lost a cell without any
# other change at their pins, so they are routed again too.
proc route_edits {round extra_nets} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)] && [lindex $::before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed_nets {}
  foreach name $extra_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend changed_nets $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists ::before($name)] && $::before($name) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets $net
      }
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $round, [llength $changed_nets] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_BUILD)/reports/11_eco_drc.rpt \
    -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
  filler_placement $::fill_cells
  global_connect
  check_placement
}

# Delay of a cell's arc on a timed path, from its points
proc arc_delay {path input output} {
  set arrival {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq $input || $pin eq $output} {
      dict set arrival $pin [get_property $point arrival]
    }
  }
  if {[dict size $arrival] != 2} {
    return ""
  }
  expr {[dict get $arrival $output] - [dict get $arrival $input]}
}

# Choose the hold buffers that short setup paths can give up
# Hold repair on the tree stage's estimates left the port paths into the
# ingress and merge registers 20 to 120 ps above their hold margin at FF,
# and each hold buffer there costs about 2.5 times its FF delay in setup at
# SS. On every path short of the setup target, buffers are taken from the
# endpoint back while the hold paths through them keep the margin and a
# guard for the new wiring at both corners.
proc hold_buffers_to_trim {} {
  set chosen {}
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $::eco_setup_target -sort_by_slack]
  foreach path $paths {
    set need [expr {$::eco_setup_target - [get_property $path slack]}]
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match hold* [get_full_name $inst]]
          || [get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
        continue
      }
      lappend buffers [get_full_name $inst]
    }
    set taken {SS 0.0 FF 0.0}
    foreach name [lreverse $buffers] {
      if {$need <= 0 || [info exists ::trim_seen($name)]} {
        continue
      }
      set ::trim_seen($name) 1
      set input $name/A
      set output $name/Y
      set gain [arc_delay $path $input $output]
      if {$gain eq ""} {
        continue
      }
      set fits 1
      set cost {}
      foreach corner {SS FF} {
        set hold_path [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $output]] 0]
        set delay [expr {$hold_path eq "" ? "" : [arc_delay $hold_path $input $output]}]
        if {$delay eq ""} {
          set fits 0
          break
        }
        set left [expr {[get_property $hold_path slack] - [dict get $taken $corner] - $delay}]
        if {$left < $::hold_margin + $::eco_hold_guard} {
          set fits 0
          break
        }
        dict set cost $corner $delay
      }
      if {!$fits} {
        continue
      }
      foreach corner {SS FF} {
        dict set taken $corner [expr {[dict get $taken $corner] + [dict get $cost $corner]}]
      }
      set need [expr {$need - $gain}]
      lappend chosen $name
    }
  }
  return $chosen
}

extract_and_time before

# Trim hold buffers where setup is short of the target
if {$setup_slack < $eco_setup_target} {
  set trimmed [hold_buffers_to_trim]
  if {[llength $trimmed]} {
    begin_edits
    set kept_nets {}
    foreach name $trimmed {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend kept_nets [$net getName]
        }
      }
    }
    remove_buffers [get_cells $trimmed]
    puts "eco: [llength $trimmed] hold buffers taken out of short setup paths"
    route_edits "hold trim" [lsort -unique $kept_nets]
    extract_and_time trimmed
  } else {
    puts "eco: no hold buffer can be spared on the short setup paths"
  }
}

# Find the input pins whose net reaches logic without a port buffer
# Repair before the tree can take a port buffer out where it sits on a
# short path, as at two deq_ready pins, and sign-off requires one on every
# signal port.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" && ![string match BUF* [$master getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}
set unbuffered [unbuffered_inputs]

# Repair what is still short
# A repair round reroutes every net that it touches, so a top that meets
# the setup target and hold on its routed wires, with every port buffered,
# goes on unchanged.
if {$setup_slack < $eco_setup_target || $hold_slack < 0 || [llength $unbuffered]} {
  begin_edits

  # Buffer the unbuffered inputs at their pins
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach bterm $unbuffered {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -location $xy \
      -buffer_name port_input -net_name port_input
  }
  puts "eco: [llength $unbuffered] input pins given a port buffer"

  # Keep the port buffers through the repair
  # Setup repair removes buffers on short paths, and at the deq_ready pins it
  # took the port buffers out, which sign-off's port_buffers item forbids.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend port_buffers $inst
      }
    }
  }
  puts "eco: [llength $port_buffers] port buffers held through the repair"
  repair_timing -setup -setup_margin $eco_setup_target
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  route_edits repair {}
  extract_and_time repaired
} else {
  puts "eco: no repair, the routed top meets the setup target and hold"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
stage_reports 11_eco
