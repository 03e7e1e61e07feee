# Flow gate

source flow/common/open.tcl
source scripts/pending.tcl

set level $::env(FLOW_LEVEL)
set check_name $level
if {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne ""} {
  set check_name $::env(CHECK_NAME)
}
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set sdc $::env(FLOW_SDC)
if {![regexp {^(\d+)_\w+$} $stage -> stage_number]} {
  puts "gate: FAIL  stage name $stage not understood"
  exit 1
}
set routed [expr {$stage_number >= 9}]
puts "gate: $level at $stage"

# Record one item, or take it as pending when signoff/pending lists it
set results {}
proc verdict {item ok detail} {
  set key $::check_name-gate-$item
  set reason [pending_reason $key]
  if {$ok eq "n/a"} {
    set word n/a
  } elseif {$ok && $reason ne ""} {
    set word FAIL
    set detail "$detail; passes, so remove $key from signoff/pending"
  } elseif {$ok} {
    set word pass
  } elseif {$reason ne ""} {
    set word pending
    set detail "$detail; pending: $reason"
  } else {
    set word FAIL
  }
  puts [format "gate: %-7s %-11s %s" $word $item $detail]
  lappend ::results $word
}

# Run a check body and turn an error into a failed item
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $item 0 "cannot run: [lindex [split $message \n] 0]"
  }
}

# Capture what a timer command prints
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Read the database, constraints and wires
set database $build/$stage.odb
if {![file exists $database]} {
  puts "gate: FAIL  no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {$stage_number >= 7} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $platform/setRC.tcl
set spef $build/$stage.spef
if {$routed && ![file exists $spef]} {
  puts "gate: FAIL  no parasitics $spef for the routed stage"
  exit 1
}
if {$routed} {
  read_spef $spef
  puts "gate: timing on extracted parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "gate: timing on placement estimates"
}

# Check that every endpoint is constrained
# The timer may print its own warnings first, so the count line is sought
# and the pins listed after it. The timer also lists an endpoint that only
# an unclocked input reaches, such as a reset synchronizer's first stage,
# even where a max delay bounds it. Such an endpoint counts as constrained
# when its worst path ends on that max delay.
proc max_delay_bound {name} {
  if {[string first / $name] >= 0} {
    set object [get_pins $name]
  } else {
    set object [get_ports $name]
  }
  if {[llength $object] != 1} {
    error "endpoint $name not found"
  }
  set text [captured {report_checks -to $object -path_delay max -digits 2}]
  return [regexp -line {^\s*-?[\d.]+\s+-?[\d.]+\s+max_delay\s*$} $text]
}

run_item constrained {
  set lines [split [string trim [captured {check_setup -unconstrained_endpoints -verbose}]] \n]
  set index [lsearch -regexp $lines {\d+ unconstrained endpoints?}]
  if {[llength $lines] == 0} {
    verdict constrained 1 "no unconstrained endpoint (check_setup, $sdc)"
  } elseif {$index >= 0} {
    regexp {(\d+) unconstrained endpoints?} [lindex $lines $index] -> count
    set listed [lmap line [lrange $lines [expr {$index + 1}] end] {string trim $line}]
    if {[llength $listed] != $count} {
      verdict constrained 0 "check_setup counted $count unconstrained endpoints and listed [llength $listed]"
    } else {
      set bounded {}
      set free {}
      foreach name $listed {
        if {[max_delay_bound $name]} {
          lappend bounded $name
        } else {
          lappend free $name
        }
      }
      set note ""
      if {[llength $bounded]} {
        set note "; [llength $bounded] bounded by a max delay alone ([join $bounded {, }])"
      }
      if {[llength $free] == 0} {
        verdict constrained 1 "no unconstrained endpoint (check_setup, $sdc)$note"
      } else {
        set shown [join [lrange $free 0 2] {, }]
        verdict constrained 0 "[llength $free] unconstrained endpoints ($shown[expr {[llength $free] > 3 ? " ..." : ""}])$note"
      }
    }
  } elseif {[lsearch -regexp -not $lines {^\[WARNING STA-}] < 0} {
    verdict constrained 1 "no unconstrained endpoint (check_setup, $sdc)"
  } else {
    verdict constrained 0 "check_setup output not understood: [lindex $lines 0]"
  }
}

# Check setup at SS and hold at FF
foreach {item delay corner} {setup max SS hold min FF} {
  run_item $item {
    set text [captured {report_checks -path_delay $delay -corner $corner -group_path_count 1 -digits 2}]
    set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {[llength $slacks] == 0} {
      verdict $item 0 "no $item path at $corner"
    } else {
      set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
      verdict $item [expr {$worst >= 0}] "worst $item slack $worst ps at $corner over [expr {[llength $slacks] / 2}] path groups"
    }
  }
}

# Report a routed net's terminals that its wires do not join
# Pin and wire shapes that touch on a shared layer are joined, and a via
# joins its two layers over its outline. Returns the number of parts that
# hold terminals: 1 for a complete route.
proc terminal_parts {net} {
  set nodes {}
  set terminal 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend nodes [list t$terminal [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr terminal
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list t$terminal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr terminal
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  set count 0
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      lappend nodes [list w$count $layer {*}$box]
    }
    incr count
  }

  # Join touching shapes, swept along x
  array set parent {}
  foreach node $nodes {
    set parent([lindex $node 0]) [lindex $node 0]
  }
  set nodes [lsort -integer -index 2 $nodes]
  set total [llength $nodes]
  for {set i 0} {$i < $total} {incr i} {
    lassign [lindex $nodes $i] name layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      lassign [lindex $nodes $j] other other_layer u0 v0 u1 v1
      if {$u0 > $x1} {
        break
      }
      if {$layer eq $other_layer && $v0 <= $y1 && $y0 <= $v1} {
        set a [find_root parent $name]
        set b [find_root parent $other]
        if {$a ne $b} {
          set parent($a) $b
        }
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $terminal} {incr index} {
    if {![info exists parent(t$index)]} {
      lappend roots none$index
      continue
    }
    lappend roots [find_root parent t$index]
  }
  llength [lsort -unique $roots]
}

proc find_root {array_name node} {
  upvar 1 $array_name parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Check that every signal net is routed and whole
if {$routed} {
  run_item routed {
    set unrouted {}
    set partial {}
    set checked 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
      }
      incr checked
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      } elseif {[terminal_parts $net] > 1} {
        lappend partial [$net getName]
      }
      if {$checked % 10000 == 0} {
        puts "gate: routing of $checked nets checked"
      }
    }
    verdict routed [expr {[llength $unrouted] + [llength $partial] == 0}] \
      "$checked signal nets: [llength $unrouted] unrouted [lrange $unrouted 0 2],\
       [llength $partial] partly routed [lrange $partial 0 2]"
  }
} else {
  verdict routed n/a "$stage is before detailed routing"
}

# Count the router's DRC markers of each routing stage reached
# An empty report counts only when its log shows that the router finished.
# A release's metal change is counted by the router's check of its whole
# final layout, since the base's stages ran in the base's folder.
if {$routed} {
  run_item drc {
    set markers 0
    set notes {}
    set faults {}
    set router_stages {9_route 11_eco}
    if {$stage_number >= 13} {
      set router_stages {13_eco}
    }
    foreach router_stage $router_stages {
      if {[lindex [split $router_stage _] 0] > $stage_number} {
        continue
      }
      set report $build/reports/${router_stage}_drc.rpt
      set log $build/logs/$router_stage.log
      if {![file exists $log]} {
        lappend faults "no log for $router_stage"
        continue
      }
      set channel [open $log]
      set text [read $channel]
      close $channel
      set finished [regexp {DRT-0198} $text]

      # Count no report for an ECO stage that changed nothing and routed nothing
      if {[regexp {eco: no change} $text] && ![regexp {DRT-0194} $text]} {
        lappend notes "$router_stage unchanged"
        continue
      }
      if {![file exists $report]} {
        lappend faults "no DRC report for $router_stage"
        continue
      }
      set channel [open $report]
      set count 0
      set unread 0
      foreach line [split [read $channel] \n] {
        if {[regexp {^violation type:} $line]} {
          incr count
        } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
          incr unread
        }
      }
      close $channel
      if {$unread} {
        lappend faults "$unread lines of $report not understood"
      }
      if {$count == 0 && !$finished} {
        lappend faults "$router_stage report empty and its log shows no finished route"
      }
      incr markers $count
      lappend notes "$router_stage $count"
    }
    verdict drc [expr {$markers == 0 && [llength $faults] == 0}] \
      "$markers router DRC markers ([join $notes {, }])[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
  }
} else {
  verdict drc n/a "$stage is before detailed routing"
}

# Check the macros: placed inside the die, apart, and on the grid
# Grid means the manufacturing grid for the origin, and every pin on a
# track of its layer across the layer's direction.
run_item macros {
  set die [$block getDieArea]
  set grid [$tech getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
        || [$box yMax] > [$die yMax]} {
      lappend faults "$name outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name origin off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set patterns [$tracks getNumGridPatternsX]
          set pattern_command getGridPatternX
        } else {
          set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set patterns [$tracks getNumGridPatternsY]
          set pattern_command getGridPatternY
        }
        set on_track 0
        for {set index 0} {$index < $patterns} {incr index} {
          lassign [$tracks $pattern_command $index] origin count step
          if {$center >= $origin && ($center - $origin) % $step == 0 && ($center - $origin) / $step < $count} {
            set on_track 1
          }
        }
        if {!$on_track} {
          incr off_track
        }
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pin shapes off the tracks"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    verdict macros n/a "no macros in $level"
  } else {
    verdict macros [expr {[llength $faults] == 0}] \
      "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 2]"
  }
}

# Check the supply: grid connectivity and every cell's supply pins
run_item supply {
  set faults {}
  foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "no $type net $net_name"
      continue
    }
    set error_file $build/reports/gate_${net_name}_grid.rpt
    file delete $error_file
    if {[catch {check_power_grid -net $net_name -error_file $error_file} message] || [file exists $error_file]} {
      lappend faults "$net_name grid not connected ([lindex [split $message \n] 0])"
    }
  }
  set unconnected 0
  set first {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr unconnected
        if {[llength $first] < 3} {
          lappend first [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {$unconnected} {
    lappend faults "$unconnected supply pins off VDD and VSS ([join $first {, }])"
  }
  verdict supply [expr {[llength $faults] == 0}] \
    "grid and supply pins: [expr {[llength $faults] ? [join $faults {; }] : {connected}}]"
}

# Summary
set counts {}
foreach word {pass FAIL pending n/a} {
  lappend counts "[llength [lsearch -all -exact $results $word]] $word"
}
set failures [llength [lsearch -all -exact $results FAIL]]
puts "gate: $level $stage: [join $counts {, }]"
if {$failures} {
  exit 1
}
