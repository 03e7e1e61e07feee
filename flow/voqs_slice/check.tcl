# Floorplan and scan targets of the placed slice
# The layout is the DEF named by FLOW_INPUT.
# Exits 1 when a target is missed or cannot be measured.

# Targets of the specification
set target_utilization 63.0
set utilization_tolerance 3.0
set target_aspect 1.5
set aspect_tolerance 0.05
set pin_edge top
set pin_span_limit 56.0
set top_layer M6
set macro_orientations {R0 MX MY R180}
set macro_clearance 3.0

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

source flow/common/lefs.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set layout $::env(FLOW_INPUT)
if {![file exists $layout]} {
  puts "check: FAIL  no layout at $layout"
  exit 1
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Compare the flow settings with the targets
verdict [expr {$pin_span <= $pin_span_limit}] "pin span setting $pin_span um, at most $pin_span_limit"
set routing_top [lindex [split $signal_layers -] end]
set layer_order [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set limit_index [lsearch $layer_order $top_layer]
verdict [expr {[lsearch $layer_order $routing_top] <= $limit_index}] \
  "signal layers $signal_layers end at or below $top_layer"
verdict [expr {[lsearch $layer_order [lindex [split $clock_layers -] end]] <= $limit_index}] \
  "clock layers $clock_layers end at or below $top_layer"

# Measure the outline
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "aspect %.3f (%.2f x %.2f um), target %.2f" $aspect $die_width $die_height $target_aspect]

# Measure utilization: cells, taps and macros over the core
set placed_area 0.0
set unplaced 0
set scan_flops 0
set spare_flops 0
set plain_flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDF* $name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $placed_area / $core_area}]
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]

# Check the macros: orientation, and pins facing the logic
# The kit's register files have their pins on the west edge in R0.
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set orientation [$inst getOrient]
  verdict [expr {$orientation in $macro_orientations}] "[$inst getName] in $orientation"
  set box [$inst getBBox]
  set pin_x [expr {($orientation in {R0 MX} ? [$box xMin] : [$box xMax]) / $dbu}]
  set facing [expr {$orientation in {R0 MX} ? -1 : 1}]
  set blocked [expr {$pin_x - [$die xMin] / $dbu < $macro_clearance && $facing < 0
                  || [$die xMax] / $dbu - $pin_x < $macro_clearance && $facing > 0}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap [expr {$facing < 0 ? $pin_x - [$other_box xMax] / $dbu : [$other_box xMin] / $dbu - $pin_x}]
    set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$gap >= 0 && $gap < $macro_clearance && $overlap > 0} {
      set blocked 1
    }
  }
  verdict [expr {!$blocked}] "[$inst getName] pins face open core"
}

# Check the pins: edge, span and layers
set pin_low 1e9
set pin_high -1e9
set wrong_edge {}
set high_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsearch $layer_order $layer] > $limit_index} {
          lappend high_layers [$bterm getName]
        }
        continue
      }
      if {[lsearch $layer_order $layer] > $limit_index} {
        lappend high_layers [$bterm getName]
      }
      if {$die_height - $y > 0.5} {
        lappend wrong_edge [$bterm getName]
        continue
      }
      set pin_low [expr {min($pin_low, $x)}]
      set pin_high [expr {max($pin_high, $x)}]
    }
  }
}
verdict [expr {[llength $wrong_edge] == 0}] \
  "signal pins on the $pin_edge edge ([llength $wrong_edge] elsewhere: [lrange $wrong_edge 0 4])"
set middle_low [expr {($die_width - $pin_span_limit) / 2}]
set middle_high [expr {($die_width + $pin_span_limit) / 2}]
verdict [expr {$pin_low >= $middle_low && $pin_high <= $middle_high}] \
  [format "pins from %.2f to %.2f um, within the middle %.0f um (%.2f to %.2f)" \
    $pin_low $pin_high $pin_span_limit $middle_low $middle_high]
verdict [expr {[llength $high_layers] == 0}] "pins at or below $top_layer ([lrange $high_layers 0 4])"

# Check wiring layers, supply wires included
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $limit_index} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no supply wire above $top_layer ($high_wires found)"

# Check scan: every register a scan flop, enabled by scan_en
# Repair builds the enable's tree from buffers and pairs of inverters,
# clock inverters among them. Spare flops have every input tied low and
# stay off the chains until a metal change uses them.
verdict [expr {[llength $plain_flops] == 0}] \
  "every register a scan flop ($scan_flops scan, [llength $plain_flops] plain: [lrange $plain_flops 0 4]; $spare_flops spare flops apart)"
set enable_port [$block findBTerm scan_en]
set stray_enables 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && [lsearch [$net getBTerms] $enable_port] < 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      set net NULL
      break
    }
    if {$kind in {INV CKINV}} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    incr stray_enables
  }
}
verdict [expr {$enable_port ne "NULL" && $stray_enables == 0}] \
  "every scan enable driven by scan_en ($stray_enables not)"

# Trace the scan chains from scan_in to scan_out
# A chain may pass buffers and inverters between flops, and every flop
# inverts (QN), so each chain's parity is counted. The chains must hold every
# scan flop, differ in length by at most one percent, and not end on a
# synchronizer's first stage.
proc chain_step {net} {
  set found {}
  set inversions {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
        lappend inversions $parity
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
        lappend inversions $parity
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$parity ^ ($kind in {INV CKINV})}]]
        }
      }
    }
  }
  list $found $inversions
}

set chain_lengths {}
set chained 0
foreach chain {0 1} {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set parity 0
  set fault ""
  set last ""
  array unset seen
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after $length flops"
      break
    }
    lassign [chain_step $net] found inversions
    if {[llength $found] != 1} {
      set fault "[llength $found] loads after $length flops ([lrange $found 0 2])"
      break
    }
    set parity [expr {$parity ^ [lindex $inversions 0]}]
    set next [lindex $found 0]
    if {[string match port:* $next]} {
      if {$next ne "port:scan_out\[$chain\]"} {
        set fault "ends on [string range $next 5 end]"
      }
      break
    }
    if {[info exists seen($next)]} {
      set fault "loops at [$next getName]"
      break
    }
    set seen($next) 1
    incr length
    set parity [expr {!$parity}]
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {$fault eq "" && [string match *sync* $last]} {
    set fault "ends on the synchronizer stage $last"
  }
  if {$fault eq ""} {
    set text "$length flops, [expr {$parity ? "inverting" : "not inverting"}]"
  } else {
    set text "broken: $fault"
  }
  verdict [expr {$fault eq ""}] "chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $text"
  lappend chain_lengths $length
  incr chained $length
}
verdict [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict [expr {$longest - [tcl::mathfunc::min {*}$chain_lengths] <= max(1, $longest / 100)}] \
  "chains balanced ([join $chain_lengths { and }] flops)"

if {$failures > 0} {
  puts "check: $failures targets missed in $layout"
  exit 1
}
puts "check: all targets met in $layout"
