# Metal-only change of release 1.2: connections

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc fail {text} {
  puts "metal-patch: FAIL $text"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Place of a pin: its cell's centre, or a port's shape
proc pin_place {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  centre [$term getInst]
}

# Distance from a place to the nearest pin of a net
proc net_reach {place net} {
  set nearest 1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set nearest [expr {min($nearest, [distance $place [pin_place $term]])}]
  }
  return $nearest
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc input_of {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    fail "[$inst getName] has [llength $inputs] inputs, one expected"
  }
  lindex $inputs 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driver"
}

proc is_kind {inst pattern} {
  string match $pattern [[$inst getMaster] getName]
}

# Nets that carry a signal, and its copies behind buffers
proc with_copies {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_kind $inst BUF*] && ![string match spare_* [$inst getName]]} {
        set copy [[output_of $inst] getNet]
        if {$copy ne "NULL" && [lsearch -exact $nets $copy] < 0} {
          lappend nets $copy
        }
      }
    }
  }
  return $nets
}

# Find the port drivers
# Each gate goes in at the input of the buffer that drives its port, so the
# long wire to the pin keeps its route.
foreach {port} {ahb_readyout ahb_resp} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set buffer [[driver_of [$bterm getNet]] getInst]
  if {![is_kind $buffer BUF*]} {
    fail "$port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
  }
  set port_buffer($port) $buffer
  set port_source($port) [[input_of $buffer] getNet]
  puts "metal-patch: $port from [$port_source($port) getName] through [$buffer getName]"
}

# Find the fabric reset pin and the synchronized reset
# The synchronizer's last stage has an inverting output, so the released
# level comes from the inverters that it drives.
set pin_nets [with_copies [[$block findBTerm fab_rst_n] getNet]]
set last_stage [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match {u_fab_reset_sync.rst_n_out*} [$inst getName]] ? $inst : [continue]}
}]] 0]
if {$last_stage eq ""} {
  fail "no last stage of the fabric reset synchronizer"
}
set asserted [[output_of $last_stage] getNet]
if {[[[output_of $last_stage] getMTerm] getName] ne "QN"} {
  fail "[$last_stage getName] drives its output from pin [[[output_of $last_stage] getMTerm] getName], QN expected"
}
set released_nets {}
foreach iterm [$asserted getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_kind $inst INV*]} {
    lappend released_nets {*}[with_copies [[output_of $inst] getNet]]
  }
}
if {![llength $released_nets]} {
  fail "no inverter on [$asserted getName] gives the released fabric reset"
}
puts "metal-patch: pin fab_rst_n on [join [lmap net $pin_nets {$net getName}] {, }]"
puts "metal-patch: synchronized reset released on [join [lmap net $released_nets {$net getName}] {, }]"

# List the unused spares of a kind
# Spares named in ECO_AVOID are passed over: the router found their pins
# walled in by held wires in an earlier try.
set avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
if {[llength $avoid]} {
  puts "metal-patch: passing over [join $avoid {, }]"
}
proc spares {kind} {
  lmap inst [$::block getInsts] {
    expr {[regexp "^spare_c\\d+_${kind}_\\d+\$" [$inst getName]] && [$inst getName] ni $::avoid ? $inst : [continue]}
  }
}

# Half perimeter of a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_place $term] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Nearest net of a list and its cost
# A changed net is routed again whole, so each copy of a signal counts by
# its own span as well as by the reach to its nearest pin.
proc nearest_net {place nets} {
  set best {}
  set best_distance 1e12
  foreach net $nets {
    set reach [expr {[net_reach $place $net] + [net_span $net]}]
    if {$reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  list $best $best_distance
}

# Choose each spare by the distance to the pins that it joins
# The OR2 joins the ready register's path and the port buffer, the AND2 the
# response path, its port buffer and the released reset, and the NOR2 the
# pin, the released reset and the OR2.
proc choose {kind cost} {
  set best {}
  set best_cost 1e12
  foreach inst [spares $kind] {
    set value [apply $cost $inst]
    if {$value < $best_cost} {
      set best $inst
      set best_cost $value
    }
  }
  if {$best eq ""} {
    fail "no spare $kind"
  }
  list $best $best_cost
}

lassign [choose or2 {inst {
  set place [centre $inst]
  expr {[net_reach $place $::port_source(ahb_readyout)] + [distance $place [centre $::port_buffer(ahb_readyout)]]}
}}] or_gate or_cost
lassign [choose and2 {inst {
  set place [centre $inst]
  expr {[net_reach $place $::port_source(ahb_resp)] + [distance $place [centre $::port_buffer(ahb_resp)]]
        + [lindex [nearest_net $place $::released_nets] 1]}
}}] and_gate and_cost
lassign [choose nor2 {inst {
  set place [centre $inst]
  expr {[lindex [nearest_net $place $::pin_nets] 1] + [lindex [nearest_net $place $::released_nets] 1]
        + [distance $place [centre $::or_gate]]}
}}] nor_gate nor_cost
set pin_net [lindex [nearest_net [centre $nor_gate] $pin_nets] 0]
set nor_released [lindex [nearest_net [centre $nor_gate] $released_nets] 0]
set and_released [lindex [nearest_net [centre $and_gate] $released_nets] 0]

# Free the kept cells and nets that the change touches
# The spare step kept them from every repair; they are kept again below.
set kept_insts [list $or_gate $and_gate $nor_gate]
set kept_nets {}
foreach inst $kept_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend kept_nets [$iterm getNet]
    }
  }
}

# Swap the REVISION bits that the release changes
# A bit tied high that must read 0 and a bit tied low that must read 1
# trade their ties, so that both ties stay in the netlist. A bit left over
# moves onto the spare tie of the other value beside it.
set expected [expr {$::env(ECO_REVISION)}]
set wrong_high {}
set wrong_low {}
foreach inst [$block getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie\..*u_cell$} [$inst getName] -> bit]} {
    continue
  }
  set value [expr {[[$inst getMaster] getType] eq "CORE_TIEHIGH"}]
  if {$value == (($expected >> $bit) & 1)} {
    continue
  }
  if {$value} {
    lappend wrong_high [list $bit $inst]
  } else {
    lappend wrong_low [list $bit $inst]
  }
}
set revision_moves {}
foreach high [lsort -integer -index 0 $wrong_high] low [lsort -integer -index 0 $wrong_low] {
  if {$high ne "" && $low ne ""} {
    lassign $high high_bit high_inst
    lassign $low low_bit low_inst
    set high_net [[output_of $high_inst] getNet]
    set low_net [[output_of $low_inst] getNet]
    lappend revision_moves [list $high_bit $high_inst $low_inst $high_net 0]
    lappend revision_moves [list $low_bit $low_inst $high_inst $low_net 1]
    lappend kept_insts $high_inst $low_inst
    lappend kept_nets $high_net $low_net
    continue
  }
  lassign [expr {$high ne "" ? $high : $low}] bit inst
  set value [expr {$high ne ""}]
  set kind [expr {$value ? "tielo" : "tiehi"}]
  set spare [$block findInst spare_rev${bit}_$kind]
  if {$spare eq "NULL"} {
    fail "bit $bit of REVISION has no spare $kind"
  }
  set net [[output_of $inst] getNet]
  lappend revision_moves [list $bit $inst $spare $net [expr {1 - $value}]]
  lappend kept_insts $inst $spare
  lappend kept_nets $net
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 0
}

# Connect the gates
# ahb_readyout = ready OR (pin low AND reset asserted), by a NOR2 of the pin
# and the released reset into the OR2; ahb_resp = response AND released.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed $old
    lappend ::shrunk $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed $net
  lappend ::joined [list $net $inst $pin]
}

set changed {}
set shrunk {}
set joined {}
set ready_gated [odb::dbNet_create $block eco_ahb_readyout]
set resp_gated [odb::dbNet_create $block eco_ahb_resp]
set reset_ready [odb::dbNet_create $block eco_fab_reset_ready]

connect $nor_gate A $pin_net
connect $nor_gate B $nor_released
connect $nor_gate Y $reset_ready
connect $or_gate A $port_source(ahb_readyout)
connect $or_gate B $reset_ready
connect $or_gate Y $ready_gated
connect $port_buffer(ahb_readyout) A $ready_gated
connect $and_gate A $port_source(ahb_resp)
connect $and_gate B $and_released
connect $and_gate Y $resp_gated
connect $port_buffer(ahb_resp) A $resp_gated

foreach move $revision_moves {
  lassign $move bit inst driver net value
  [output_of $inst] disconnect
  lappend changed $net
  lappend shrunk $net
}
foreach move $revision_moves {
  lassign $move bit inst driver net value
  connect $driver [expr {$value ? "H" : "L"}] $net
}

# Keep the changed cells and nets again
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}

# Take the wires off every changed net that lost a pin
# A net that only gained pins keeps its wire, and the router adds the new
# branches to it, so its upper layers stay as they were.
set changed [lsort -unique [lmap net $changed {$net getName}]]
set shrunk [lsort -unique [lmap net $shrunk {$net getName}]]
foreach name $shrunk {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal-patch: wires taken off [join $shrunk {, }]"

# List the pins that nets with wires gained
# The route joins each such pin to the old wire as a branch of its own.
set list [open $reports/eco_grown.txt w]
foreach join $joined {
  lassign $join net inst pin
  if {[$net getName] ni $shrunk && [$net getWire] ne "NULL"} {
    puts $list "[$net getName] [$inst getName] $pin"
  }
}
close $list

# List the used spares and the changed nets
set list [open $reports/eco_spares.txt w]
puts $list "# Spares that the release 1.2 change uses, written by flow/voqs_top/metal_patch.tcl"
puts $list "# spare INSTANCE KIND PIN=NET..., and revision BIT NET VALUE DRIVER"
foreach {inst kind cost} [list $nor_gate nor2 $nor_cost $or_gate or2 $or_cost $and_gate and2 $and_cost] {
  lassign [centre $inst] x y
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] ni {POWER GROUND} ? "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
  }]
  puts $list "spare [$inst getName] $kind [join $pins { }]"
  puts [format "metal-patch: %s %s at (%.2f, %.2f) um, cost %.2f um (reach to the pins it joins and the spans of their nets)" \
    $kind [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$cost / $dbu}]]
}
foreach move $revision_moves {
  lassign $move bit inst driver net value
  puts $list "revision $bit [$net getName] $value [$driver getName]"
  puts "metal-patch: REVISION bit $bit now $value from [$driver getName], in place of [$inst getName]"
}
close $list

set list [open $reports/eco_nets.txt w]
puts $list [join $changed \n]
close $list
puts "metal-patch: [llength $changed] changed nets: [join $changed {, }]"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Keep the kept marks for the final session, which reads a DEF
set list [open $reports/eco_kept.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list "net [$net getName]"
  }
}
close $list
