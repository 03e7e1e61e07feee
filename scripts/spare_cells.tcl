# Spare cell check

set level $::env(FLOW_LEVEL)
set database $::env(FLOW_INPUT)
source flow/common/spare_mix.tcl
source flow/$level/settings.tcl

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "spares: pass  $text"
  } else {
    puts "spares: FAIL  $text"
    incr ::failures
  }
}

# Name the first few faults of a list
proc faults {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set text [join [lrange $items 0 3] {; }]
  if {[llength $items] > 4} {
    append text "; and [expr {[llength $items] - 4}] more"
  }
  return ": $text"
}

if {![file exists $database]} {
  puts "spares: $level FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "spares: $level from $database, [llength [$block getInsts]] instances"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the wanted mix
set kinds {}
foreach {kind master count} $spare_mix {
  lappend kinds $kind
  set wanted($kind) $count
  set kind_master($kind) $master
}

# Sort the instances: cluster spares, their tie cells, revision spares and the rest
set spares {}
set tieoffs {}
set revision_spares {}
set revision_ties {}
set cells {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_(c\d+)_([a-z0-9_]+)_(\d+)$} $name -> cluster kind index]} {
    if {$kind eq "tieoff"} {
      lappend tieoffs $inst
    } elseif {[info exists wanted($kind)] && [$master getName] eq $kind_master($kind)} {
      lappend spares [list $inst $cluster $kind]
      dict lappend clusters $cluster $kind
    } else {
      lappend misnamed "$name ([$master getName])"
    }
  } elseif {[regexp {^spare_rev\d+_(tiehi|tielo)$} $name -> kind]} {
    lappend revision_spares [list $inst $kind]
  } elseif {[string match spare_* $name]} {
    lappend misnamed "$name ([$master getName])"
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
    if {[$master getType] ne "CORE" && [string match $revision_tie_pattern $name]} {
      lappend revision_ties $inst
    }
  }
}
set spare_total [expr {[llength $spares] + [llength $tieoffs] + [llength $revision_spares]}]
puts [format "spares: %d spares in %d clusters, %d tie cells holding their inputs, %d revision spares, %.2f%% of %d other standard cells" \
  [llength $spares] [dict size $clusters] [llength $tieoffs] [llength $revision_spares] \
  [expr {[llength $cells] ? 100.0 * $spare_total / [llength $cells] : 0}] [llength $cells]]
verdict [expr {[llength $misnamed] == 0}] "every spare_ instance named for its cluster and kind[faults $misnamed]"

# List every spare by cluster and kind
set report [open $::env(FLOW_BUILD)/reports/spares.txt w]
puts $report "cluster kind instance cell x_um y_um"
foreach item [lsort -index 1 $spares] {
  lassign $item inst cluster kind
  lassign [centre $inst] x y
  puts $report [format "%s %s %s %s %.2f %.2f" $cluster $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach item $revision_spares {
  lassign $item inst kind
  lassign [centre $inst] x y
  puts $report [format "revision %s %s %s %.2f %.2f" $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
puts "spares: each spare listed in $::env(FLOW_BUILD)/reports/spares.txt"

# Check each cluster's mix
set short {}
foreach cluster [lsort [dict keys $clusters]] {
  set found [dict get $clusters $cluster]
  set missing {}
  foreach kind $kinds {
    set count [llength [lsearch -all -exact $found $kind]]
    if {$count < $wanted($kind)} {
      lappend missing "$kind $count of $wanted($kind)"
    }
  }
  if {[llength $missing]} {
    lappend short "$cluster: [join $missing {, }]"
  }
  puts "spares: cluster $cluster, [llength $found] spares[expr {[llength $missing] ? ", short of [join $missing {, }]" : ", every kind"}]"
}
verdict [expr {[dict size $clusters] > 0 && [llength $short] == 0}] \
  "[dict size $clusters] clusters, each with the whole mix[faults $short]"

# Check the pins: inputs on a tie cell, outputs open
set untied {}
set driven {}
foreach inst [concat [lmap item $spares {lindex $item 0}] [lmap item $revision_spares {lindex $item 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set drivers [lmap other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        expr {[$other isOutputSignal] ? [$other getInst] : [continue]}
      }]
      if {$net eq "NULL" || [llength $drivers] != 1 || [$net getBTermCount] > 0
          || [[[lindex $drivers 0] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
        lappend untied $pin
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"
              && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} {
      lappend driven "$pin drives [$net getName]"
    }
  }
}
verdict [expr {[llength $untied] == 0}] "every spare input on a tie cell, [llength $untied] not[faults $untied]"
verdict [expr {[llength $driven] == 0}] "every spare output open, [llength $driven] connected[faults $driven]"

# Check that the tie cells hold spares alone
set stray {}
foreach inst $tieoffs {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
        lappend stray "[$inst getName] drives [[$load getInst] getName]"
      }
    }
  }
}
verdict [expr {[llength $stray] == 0}] "the spares' tie cells drive spares alone[faults $stray]"

# Check that the spares are kept, placed and on the supply
# Gates and tie cells are dont_touch; flops are not, for the tree builder.
set loose {}
set unsupplied {}
foreach inst [concat [lmap item $spares {lindex $item 0}] $tieoffs [lmap item $revision_spares {lindex $item 0}]] {
  set flop [string match SDF* [[$inst getMaster] getName]]
  if {![$inst isPlaced] || [$inst isDoNotTouch] == $flop} {
    lappend loose [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}
        && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] \
  "every spare placed, gates and ties dont_touch, flops free, [llength $loose] not[faults $loose]"
verdict [expr {[llength $unsupplied] == 0}] "every spare on VDD and VSS[faults $unsupplied]"

# Measure each cell's distance to the nearest spare of every kind
# Spares are binned at the stated distance, so any spare within it lies in
# the cell's bin or one of its eight neighbours.
set limit [expr {$spare_distance * $dbu}]
foreach item $spares {
  lassign $item inst cluster kind
  lassign [centre $inst] x y
  dict lappend bins($kind) "[expr {$x / int($limit)}],[expr {$y / int($limit)}]" [list $x $y]
}
set far {}
set farthest 0.0
foreach inst $cells {
  lassign [centre $inst] x y
  set bin_x [expr {$x / int($limit)}]
  set bin_y [expr {$y / int($limit)}]
  foreach kind $kinds {
    set nearest 1e12
    if {[info exists bins($kind)]} {
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
          if {![dict exists $bins($kind) $key]} {
            continue
          }
          foreach place [dict get $bins($kind) $key] {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
    }
    if {$nearest > $limit} {
      lappend far "[$inst getName] has no $kind within $spare_distance um"
    } elseif {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell "[$inst getName] to its $kind"
    }
  }
}
puts [format "spares: farthest cell within reach %.2f um (%s)" [expr {$farthest / $dbu}] \
  [expr {[info exists farthest_cell] ? $farthest_cell : "none"}]]
verdict [expr {[llength $cells] > 0 && [llength $far] == 0}] \
  "every one of [llength $cells] standard cells within $spare_distance um of a spare of each of [llength $kinds] kinds, [llength $far] misses[faults $far]"

# Check a spare tie of the other value beside each revision tie
if {[llength $revision_ties] == 0} {
  puts "spares: no revision tie cells in $level"
} else {
  set lonely {}
  set unkept {}
  foreach inst $revision_ties {
    if {![$inst isDoNotTouch]} {
      lappend unkept [$inst getName]
    }
    set wanted_kind [expr {[[$inst getMaster] getType] eq "CORE_TIEHIGH" ? "tielo" : "tiehi"}]
    lassign [centre $inst] x y
    set nearest 1e12
    foreach item $revision_spares {
      lassign $item spare kind
      if {$kind ne $wanted_kind} {
        continue
      }
      lassign [centre $spare] spare_x spare_y
      set nearest [expr {min($nearest, abs($spare_x - $x) + abs($spare_y - $y))}]
    }
    if {$nearest > $revision_spare_distance * $dbu} {
      lappend lonely "[$inst getName] has no spare $wanted_kind within $revision_spare_distance um"
    }
  }
  verdict [expr {[llength $unkept] == 0}] "[llength $revision_ties] revision ties dont_touch[faults $unkept]"
  verdict [expr {[llength $lonely] == 0}] \
    "every revision tie with a spare tie of the other value within $revision_spare_distance um, [llength $lonely] without[faults $lonely]"
}

if {$failures} {
  puts "spares: $level FAIL $failures faults in $database"
  exit 1
}
puts "spares: $level PASS $spare_total spare cells in $database"
