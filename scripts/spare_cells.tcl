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

# Read the list of spares that a metal change used
# A spare line gives the spare's instance, kind and each connected pin as
# PIN=NET. A revision line gives a moved bit, its net, value and new driver.
set used_list [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set used {}
set moved {}
if {$used_list ne ""} {
  if {![file exists $used_list]} {
    puts "spares: $level FAIL no list of used spares $used_list"
    exit 1
  }
  set unread {}
  set channel [open $used_list]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    set pins {}
    set ok 1
    switch -- [lindex $fields 0] {
      spare {
        lassign $fields - name kind
        foreach field [lrange $fields 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $field -> pin net] || [dict exists $pins $pin]} {
            set ok 0
          }
          dict set pins $pin $net
        }
        if {!$ok || [llength $fields] < 4 || [dict exists $used $name]} {
          lappend unread $number
        } else {
          dict set used $name [list $kind $pins]
        }
      }
      revision {
        lassign $fields - bit net value driver
        if {[llength $fields] != 5 || ![string is digit -strict $bit] || $value ni {0 1}
            || [dict exists $moved [scan $bit %d]]} {
          lappend unread $number
        } else {
          dict set moved [scan $bit %d] [list $net $value $driver]
        }
      }
      default {
        lappend unread $number
      }
    }
  }
  close $channel
  if {[llength $unread]} {
    puts "spares: $level FAIL $used_list: [expr {[llength $unread] > 1 ? "lines" : "line"}] [join $unread {, }] not understood"
    exit 1
  }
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

# Match the listed spares to the layout's
# Every listed spare must be a cluster spare of its listed kind, and every
# listed driver of a revision bit a revision spare or a revision tie.
set used_drivers [lsort -unique [lmap {bit entry} $moved {lindex $entry 2}]]
if {$used_list ne ""} {
  set kind_of {}
  foreach item [concat $spares $revision_spares] {
    dict set kind_of [[lindex $item 0] getName] [lindex $item end]
  }
  set unknown {}
  dict for {name entry} $used {
    if {![dict exists $kind_of $name] || [string match spare_rev* $name]
        || [dict get $kind_of $name] ne [lindex $entry 0]} {
      lappend unknown "$name is no spare [lindex $entry 0]"
    }
  }
  set tie_names [lmap inst $revision_ties {$inst getName}]
  foreach name $used_drivers {
    if {!([string match spare_rev* $name] && [dict exists $kind_of $name]) && $name ni $tie_names} {
      lappend unknown "$name is no revision tie or revision spare"
    }
  }
  puts "spares: $used_list lists [dict size $used] used spares and [dict size $moved] moved revision bits"
  verdict [expr {[llength $unknown] == 0}] "every listed spare in the layout, of its listed kind[faults $unknown]"
}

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
# A used spare's listed pins must be on their listed nets instead, and the
# new driver of a moved revision bit is followed with its bit below.
set untied {}
set driven {}
set miswired {}
foreach inst [concat [lmap item $spares {lindex $item 0}] [lmap item $revision_spares {lindex $item 0}]] {
  set name [$inst getName]
  if {$name in $used_drivers} {
    continue
  }
  set listed [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 1] : {}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    set pin "$name/$pin_name"
    if {[dict exists $listed $pin_name]} {
      set listed_net [dict get $listed $pin_name]
      if {$net eq "NULL" || [$net getName] ne $listed_net} {
        lappend miswired "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], listed on $listed_net"
      }
      dict unset listed $pin_name
    } elseif {[$iterm isInputSignal]} {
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
  foreach pin_name [dict keys $listed] {
    lappend miswired "$name has no pin $pin_name"
  }
}
set aside [expr {$used_list ne "" ? " but the listed pins" : ""}]
verdict [expr {[llength $untied] == 0}] "every spare input on a tie cell$aside, [llength $untied] not[faults $untied]"
verdict [expr {[llength $driven] == 0}] "every spare output open$aside, [llength $driven] connected[faults $driven]"
if {$used_list ne ""} {
  verdict [expr {[llength $miswired] == 0}] \
    "every listed pin of the used spares on its listed net, [llength $miswired] not[faults $miswired]"
}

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
# A used spare is an ordinary cell of the change, so it need only be placed.
set loose {}
set unsupplied {}
foreach inst [concat [lmap item $spares {lindex $item 0}] $tieoffs [lmap item $revision_spares {lindex $item 0}]] {
  set flop [string match SDF* [[$inst getMaster] getName]]
  set in_use [expr {[dict exists $used [$inst getName]] || [$inst getName] in $used_drivers}]
  if {![$inst isPlaced] || (!$in_use && [$inst isDoNotTouch] == $flop)} {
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
# the cell's bin or one of its eight neighbours. A cell with none there is
# measured against every spare of the kind.
set limit [expr {$spare_distance * $dbu}]
set bin [expr {int($limit)}]
proc reach {items} {
  array set bins {}
  array set places {}
  foreach item $items {
    lassign $item inst cluster kind
    lassign [centre $inst] x y
    lappend bins($kind,[expr {$x / $::bin}],[expr {$y / $::bin}]) [list $x $y]
    lappend places($kind) [list $x $y]
  }
  set far {}
  set farthest 0.0
  set farthest_cell none
  foreach kind $::kinds {
    set kind_distance($kind) 0.0
    set kind_cell($kind) none
    set kind_beyond($kind) 0
  }
  foreach inst $::cells {
    lassign [centre $inst] x y
    set bin_x [expr {$x / $::bin}]
    set bin_y [expr {$y / $::bin}]
    foreach kind $::kinds {
      set nearest 1e12
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key $kind,[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
          if {![info exists bins($key)]} {
            continue
          }
          foreach place $bins($key) {
            set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
          }
        }
      }
      if {$nearest > $::limit} {
        lappend far "[$inst getName] has no $kind within $::spare_distance um"
        incr kind_beyond($kind)
        if {[info exists places($kind)]} {
          foreach place $places($kind) {
            set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
          }
        }
      } elseif {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell "[$inst getName] to its $kind"
      }
      if {$nearest > $kind_distance($kind)} {
        set kind_distance($kind) $nearest
        set kind_cell($kind) [$inst getName]
      }
    }
  }
  set kind_reach {}
  foreach kind $::kinds {
    dict set kind_reach $kind [list [expr {[info exists places($kind)] ? $kind_distance($kind) : ""}] \
      $kind_cell($kind) $kind_beyond($kind)]
  }
  return [list $far $farthest $farthest_cell $kind_reach]
}

lassign [reach $spares] far farthest farthest_cell
puts [format "spares: farthest cell within reach %.2f um (%s)" [expr {$farthest / $dbu}] $farthest_cell]
verdict [expr {[llength $cells] > 0 && [llength $far] == 0}] \
  "every one of [llength $cells] standard cells within $spare_distance um of a spare of each of [llength $kinds] kinds[expr {$used_list ne "" ? " as placed" : ""}], [llength $far] misses[faults $far]"

# Report the reach that the unused spares still give
# This is reported and not judged. A metal-only change cannot add a spare,
# so a kind that the change used up near some cells is a fact for the next
# change, not a fault of this one, and no change could clear it. The reach
# as placed stays a verdict above.
if {$used_list ne ""} {
  set unused [lmap item $spares {expr {[dict exists $used [[lindex $item 0] getName]] ? [continue] : $item}}]
  lassign [reach $unused] - - - kind_reach
  set reach_file $::env(FLOW_BUILD)/reports/spares_reach.txt
  set channel [open $reach_file w]
  puts $channel "kind unused farthest_um farthest_cell cells_beyond_${spare_distance}_um"
  set beyond {}
  foreach kind $kinds {
    lassign [dict get $kind_reach $kind] distance cell count
    set left [llength [lsearch -all -exact -index 2 $unused $kind]]
    if {$distance eq ""} {
      puts $channel "$kind 0 - - [llength $cells]"
      puts "spares: unused $kind none left"
      lappend beyond "$kind (none left)"
      continue
    }
    puts $channel [format "%s %d %.2f %s %d" $kind $left [expr {$distance / $dbu}] $cell $count]
    puts [format "spares: unused %s, %d left, farthest cell %.2f um (%s)%s" $kind $left [expr {$distance / $dbu}] $cell \
      [expr {$count ? ", $count cells beyond $spare_distance um" : ""}]]
    if {$count} {
      lappend beyond [format "%s (%d cells, up to %.2f um)" $kind $count [expr {$distance / $dbu}]]
    }
  }
  close $channel
  if {[llength $beyond]} {
    puts "spares: the unused spares leave cells beyond $spare_distance um of [join $beyond {, }], reported in $reach_file"
  } else {
    puts "spares: every cell within $spare_distance um of an unused spare of each kind, reported in $reach_file"
  }
}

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

  # Name each revision bit's net
  # A metal change may move a bit onto any tie of the revision, a spare or
  # another bit's, so the bits' nets are then named from the base's netlist,
  # where each bit has a tie of its own. Otherwise the layout's ties name them.
  proc plain {name} {
    string map {\\ {}} $name
  }
  set bit_net {}
  set own_tie {}
  if {$used_list ne ""} {
    set base [expr {[info exists ::env(SPARES_BASE)] ? $::env(SPARES_BASE) : ""}]
    if {$base ne "" && [file exists $base]} {
      set channel [open $base]
      set text [read $channel]
      close $channel
      set pattern {\\(\S*u_revision\.g_bit\[(\d+)\]\.u_tie\.\S*u_cell)\s+\(\s*\.\w+\(\s*\\?([^\s)]+)\s*\)\s*\)}
      foreach {- name bit net} [regexp -all -inline $pattern $text] {
        dict set bit_net [scan $bit %d] $net
        dict set own_tie [scan $bit %d] $name
      }
      unset text
      puts "spares: [dict size $bit_net] revision bits' nets named in the base's netlist $base"
    } else {
      puts "spares: no base netlist [expr {$base eq "" ? "in SPARES_BASE" : $base}] to name the revision bits' nets"
    }
  } else {
    foreach inst $revision_ties {
      if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set bit_net [scan $bit %d] [plain [[$iterm getNet] getName]]
          dict set own_tie [scan $bit %d] [plain [$inst getName]]
        }
      }
    }
  }

  # Follow each revision bit to the tie that drives its net
  # Each bit's net must have one driver, a tie of the revision or a revision
  # spare, and loads. A tie drives one bit at most and nothing else.
  set revision_cells {}
  foreach inst [concat $revision_ties [lmap item $revision_spares {lindex $item 0}]] {
    dict set revision_cells [plain [$inst getName]] $inst
  }
  set value 0
  set unread {}
  set bit_drivers {}
  set driving {}
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![dict exists $bit_net $bit]} {
      lappend unread "bit $bit has no net"
      continue
    }
    set name [dict get $bit_net $bit]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      lappend unread "bit $bit net $name not in the layout"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [$net getBTermCount] > 0} {
      lappend unread "bit $bit net [$net getName] driven by [llength $drivers] cells[expr {[$net getBTermCount] ? " and a port" : ""}]"
      continue
    }
    set inst [lindex $drivers 0]
    if {![dict exists $revision_cells [plain [$inst getName]]]} {
      lappend unread "bit $bit net [$net getName] driven by [$inst getName], no tie of the revision"
      continue
    }
    if {![llength $loads]} {
      lappend unread "bit $bit net [$net getName] has no load"
      continue
    }
    set high [expr {[[$inst getMaster] getType] eq "CORE_TIEHIGH"}]
    set value [expr {$value | ($high << $bit)}]
    dict set bit_drivers $bit [list [$inst getName] [$net getName] $high]
    dict lappend driving [$inst getName] $bit
    if {![dict exists $own_tie $bit] || [plain [$inst getName]] ne [plain [dict get $own_tie $bit]]} {
      puts "spares: revision bit $bit moved to [$inst getName] on [$net getName], reads $high"
    }
  }
  dict for {name bits} $driving {
    if {[llength $bits] > 1} {
      lappend unread "$name drives bits [join $bits { and }]"
    }
  }
  set bit_names [lmap name [dict values $bit_net] {plain $name}]
  dict for {name inst} $revision_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [plain [$net getName]] ni $bit_names
          && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} {
        lappend unread "[$inst getName] drives [$net getName], no revision bit"
      }
    }
  }
  verdict [expr {[llength $unread] == 0}] "every revision bit driven by one tie of the revision[faults $unread]"

  # Read the expected value from the release's package
  set package rtl/voqs_pkg.sv
  if {[info exists ::env(CHECK_SOURCE)] && $::env(CHECK_SOURCE) ni {"" .}} {
    set package $::env(CHECK_SOURCE)/rtl/voqs_pkg.sv
  }
  set expected ""
  if {[file exists $package]} {
    set channel [open $package]
    set text [read $channel]
    close $channel
    set fields {}
    foreach field {REVISION_MAJOR REVISION_MINOR} {
      if {[regexp "\\m$field\\s*=\\s*(\\d*)'(\[bodhBODH\])(\[0-9a-fA-F_\]+)\\s*;" $text -> - base digits]} {
        scan [string map {_ {}} $digits] %[string map {b b o o d d h x} [string tolower $base]] number
        lappend fields $number
      } elseif {[regexp "\\m$field\\s*=\\s*(\\d+)\\s*;" $text -> number]} {
        lappend fields $number
      }
    }
    if {[llength $fields] == 2} {
      set expected [expr {([lindex $fields 0] << 8) | [lindex $fields 1]}]
    }
  }
  if {$expected eq ""} {
    verdict 0 "REVISION_MAJOR and REVISION_MINOR read from $package"
  } elseif {[llength $unread]} {
    verdict 0 [format "REVISION read from its ties, %d bits unread, 0x%04X expected from %s" \
      [llength $unread] $expected $package]
  } else {
    verdict [expr {$value == $expected}] \
      [format "REVISION reads 0x%04X from its ties, 0x%04X expected from %s" $value $expected $package]
  }

  # Hold the moved bits to the list
  if {$used_list ne ""} {
    set mismatched {}
    dict for {bit entry} $bit_drivers {
      lassign $entry name net high
      if {[dict exists $moved $bit]} {
        lassign [dict get $moved $bit] listed_net listed_value listed_driver
        if {[plain $listed_net] ne [plain $net] || $listed_value != $high || [plain $listed_driver] ne [plain $name]} {
          lappend mismatched "bit $bit reads $high on $net from $name, listed as $listed_value on $listed_net from $listed_driver"
        }
      } elseif {![dict exists $own_tie $bit] || [plain $name] ne [plain [dict get $own_tie $bit]]} {
        lappend mismatched "bit $bit moved to $name, not listed"
      }
    }
    foreach bit [dict keys $moved] {
      if {![dict exists $bit_drivers $bit]} {
        lappend mismatched "bit $bit listed but not read"
      }
    }
    verdict [expr {[llength $mismatched] == 0}] \
      "every moved revision bit listed with its net, value and driver[faults $mismatched]"
  }
}

if {$failures} {
  puts "spares: $level FAIL $failures faults in $database"
  exit 1
}
puts "spares: $level PASS $spare_total spare cells in $database"
