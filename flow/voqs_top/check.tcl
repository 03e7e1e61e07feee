# Floorplan targets of the placed top
# The layout is the DEF named by FLOW_INPUT. Exits 1 when a target is missed
# or cannot be measured.

# Targets of the specification
set target_aspect 1.2
set aspect_tolerance 0.05
set channel_limit 12.0
set top_layer M7
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set scan_enable_fanout 64

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

source flow/common/lefs.tcl
source flow/voqs_top/settings.tcl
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
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set layer_order [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set limit_index [lsearch $layer_order $top_layer]

# Compare the flow settings with the targets
verdict [expr {$channel <= $channel_limit}] "channel setting $channel um, at most $channel_limit"
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  verdict [expr {[lsearch $layer_order [lindex [split $layers -] end]] <= $limit_index}] \
    "$kind layers $layers end at or below $top_layer"
}

# Measure the outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "aspect %.3f:1 (%.2f x %.2f um), target %.1f:1" $aspect $die_width $die_height $target_aspect]

# Check the slices and registers
# Slices stand in two rows of four with their port edges facing the spine.
set slices {}
set unplaced 0
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$master eq "voqs_slice"} {
    lappend slices $inst
  } elseif {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "every top register a scan flop ($scan_flops scan, [llength $plain_flops] plain: [lrange $plain_flops 0 4]; $spare_flops spare flops apart)"
verdict [expr {[llength $slices] == 8}] "[llength $slices] slices, expected 8"
set middle [expr {$die_height / 2 * $dbu}]
set rows(bottom) {}
set rows(top) {}
foreach inst $slices {
  set box [$inst getBBox]
  set row [expr {[$box yMax] <= $middle ? "bottom" : "top"}]
  set wanted [expr {$row eq "bottom" ? "R0" : "MX"}]
  lappend rows($row) $inst
  verdict [expr {[$inst getOrient] eq $wanted}] \
    "[$inst getName] in the $row row placed [$inst getOrient], port edge toward the spine needs $wanted"
}
verdict [expr {[llength $rows(bottom)] == 4 && [llength $rows(top)] == 4}] \
  "[llength $rows(bottom)] slices below the spine and [llength $rows(top)] above"
set spine_bottom -1e9
set spine_top 1e9
foreach row {bottom top} {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows($row)]
  foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    verdict [expr {$gap > 0 && $gap <= $channel_limit}] \
      [format "channel %.2f um between %s and %s, at most %.0f" $gap [$west getName] [$east getName] $channel_limit]
  }
  foreach inst $rows($row) {
    set box [$inst getBBox]
    if {$row eq "bottom"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax] / $dbu)}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin] / $dbu)}]
    }
  }
}
puts [format "check: spine from y %.2f to %.2f um" $spine_bottom $spine_top]

# Check the keep-out and the bands beside it
# It is centred on the channel between columns 0 and 1 and on the spine.
set bottom_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rows(bottom)]
set keep_x [expr {([[[lindex $bottom_row 0] getBBox] xMax] + [[[lindex $bottom_row 1] getBBox] xMin]) / 2.0 / $dbu}]
set keep_y [expr {($spine_bottom + $spine_top) / 2}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keep_x - $half}] [expr {$keep_y - $half}] [expr {$keep_x + $half}] [expr {$keep_y + $half}]]
lassign $keepout keep_left keep_bottom keep_right keep_top
puts [format "check: keep-out x %.2f to %.2f, y %.2f to %.2f um" $keep_left $keep_right $keep_bottom $keep_top]
set keep_box [lmap value $keepout {expr {round($value * $dbu)}}]
set band_box [list [lindex $keep_box 0] [expr {round($spine_bottom * $dbu)}] \
  [lindex $keep_box 2] [expr {round($spine_top * $dbu)}]]
set intruders {}
set outside_spine {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $box {*}$band_box]} {
    lappend intruders [$inst getName]
  }
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    lappend outside_spine [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "no cell in the keep-out or its bands ([llength $intruders] found: [lrange $intruders 0 4])"
verdict [expr {[llength $outside_spine] == 0}] \
  "cells only in the spine ([llength $outside_spine] outside: [lrange $outside_spine 0 4])"

# Look for wires and pins on M1 to M7 over the keep-out
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $keepout_layers && [overlaps $box {*}$keep_box]} {
          incr shapes
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [$path_shape cget -layer]
        if {$layer ne "NULL" && [$layer getName] in $keepout_layers && [overlaps $shape {*}$keep_box]} {
          incr shapes
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $keepout_layers && [overlaps $box {*}$keep_box]} {
        incr shapes
      }
    }
  }
}
verdict [expr {$shapes == 0}] "no wire, via or pin on $keepout_layers over the keep-out ($shapes found)"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keep_box 0] && [$box yMin] <= [lindex $keep_box 1]
      && [$box xMax] >= [lindex $keep_box 2] && [$box yMax] >= [lindex $keep_box 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $keepout_layers {expr {$layer in $blocked ? [continue] : $layer}}]
verdict [expr {[llength $missing] == 0}] "routing blockage over the keep-out on $keepout_layers (missing: $missing)"

# Check the pin sides
proc side_of {bterm} {
  foreach prefix {grant_} { if {[string match $prefix* [$bterm getName]]} { return west } }
  foreach prefix {backlog_ deq_} { if {[string match $prefix* [$bterm getName]]} { return east } }
  return north
}
set wrong {}
set high {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend wrong [$bterm getName]
    continue
  }
  foreach box $boxes {
    incr pins
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $side {
      west { set ok [expr {$x < 0.5 && $y > $spine_bottom && $y < $spine_top}] }
      east { set ok [expr {$die_width - $x < 0.5 && $y > $spine_bottom && $y < $spine_top}] }
      north { set ok [expr {$die_height - $y < 0.5}] }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
    if {[lsearch $layer_order [[$box getTechLayer] getName]] > $limit_index} {
      lappend high [$bterm getName]
    }
  }
}
verdict [expr {$pins > 0 && [llength $wrong] == 0}] \
  "grants west, backlog and dequeue east, the rest north ([llength $wrong] of $pins misplaced: [lrange $wrong 0 4])"
verdict [expr {[llength $high] == 0}] "pins at or below $top_layer ([lrange $high 0 4])"

# Trace each chain back from its scan_out pin
# Chain i must run through top scan flops alone, on their SI pins, back to
# scan_out[i mod 2] of slice i/2, and must not end on a synchronizer stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set last_flop ""
  set reached ""
  while {$net ne "NULL" && [llength [$net getITerms]] < 1000} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "voqs_slice"} {
      set reached "[$inst getName]/[[$driver getMTerm] getName]"
      break
    } elseif {[string match SDF* $master]} {
      if {$flops == 0} {
        set last_flop [$inst getName]
      }
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set wanted "g_slice\\\[[expr {$chain / 2}]\\\].u_slice/scan_out\[[expr {$chain % 2}]\]"
  verdict [expr {$reached eq $wanted && $flops > 0 && ![string match *sync* $last_flop]}] \
    "chain $chain from $wanted through $flops top flops to scan_out\[$chain\], last $last_flop"
}

# Check the scan enable tree
# No net of it may carry more than a buffer tree's fanout.
set widest 0
set frontier [list [[$block findBTerm scan_en] getNet]]
set levels 0
while {[llength $frontier] > 0 && $levels < 64} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
  incr levels
}
verdict [expr {$widest <= $scan_enable_fanout}] \
  "scan_en tree of $levels levels, at most $widest loads a net (limit $scan_enable_fanout)"

if {$failures > 0} {
  puts "check: $failures targets missed in $layout"
  exit 1
}
puts "check: all targets met in $layout"
