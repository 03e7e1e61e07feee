# Spare cell clusters
# Runs between global placement and legalization. Reads spare_pitch,
# spare_rows and spare_distance from the level's settings.

source flow/common/spare_mix.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc placed_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Keep the revision register's tie cells
# A metal change flips a REVISION bit by moving its load onto the spare tie
# of the other value beside it, so no repair may remove, merge or copy them.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}
      && [string match $revision_tie_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    set net [output_net $inst]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    lappend revision_ties $inst
  }
}

# Count the cells and the area before insertion
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set area_before [placed_area]
set cells_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells_before
  }
}

# Merge the rows into spans along x
# The top's rows stand in the spine alone and break at the keep-out, so
# each side gets columns of its own. The slice's rows join into one span.
set row_boxes {}
set y_low 1e12
set y_high -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set y_low [expr {min($y_low, [$box yMin])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spans {}
foreach box [lsort -integer -index 0 $row_boxes] {
  lassign $box left - right
  if {[llength $spans] && $left <= [lindex $spans end 1] + $site_width} {
    lset spans end 1 [expr {max([lindex $spans end 1], $right)}]
  } else {
    lappend spans [list $left $right]
  }
}

# Lay the cluster centres on a grid over each span
# Every point of a span is then within half a column pitch across and half
# a row pitch up or down of a centre.
set pitch [expr {$spare_pitch * $dbu}]
set row_pitch [expr {($y_high - $y_low) / double($spare_rows)}]
set centres {}
set half_x 0.0
foreach span $spans {
  lassign $span left right
  set columns [expr {max(1, int(ceil(($right - $left) / $pitch)))}]
  set column_pitch [expr {($right - $left) / double($columns)}]
  set half_x [expr {max($half_x, $column_pitch / 2)}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$left + ($column + 0.5) * $column_pitch}] \
        [expr {$y_low + ($row + 0.5) * $row_pitch}]]
    }
  }
}
set bound [expr {($half_x + $row_pitch / 2) / $dbu}]
if {$bound > $spare_distance} {
  error [format "spare: the grid leaves points %.1f um from a cluster, more than the %.1f um stated" \
    $bound $spare_distance]
}

# List one cluster's cells, the tie cells first
set cluster_cells {{tieoff 0 gate} {tieoff 1 flop}}
set cluster_width 0
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: the kit has no $master_name"
  }
  set spare_master($kind) $master
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $index [expr {[string match SDF* $master_name] ? "flop" : "gate"}]]
    incr cluster_width [$master getWidth]
  }
}
set spare_master(tieoff) [$db findMaster $spare_tieoff_master]
incr cluster_width [expr {2 * [$spare_master(tieoff) getWidth]}]
set block_rows 4
set block_width [expr {int(ceil($cluster_width / double($block_rows) / $site_width)) * $site_width}]

# Snap a point to the nearest row place that holds a block's width
proc row_place {x y width} {
  set best {}
  set best_distance 1e12
  foreach box $::row_boxes {
    lassign $box left bottom right top
    if {$right - $left < $width} {
      continue
    }
    set place_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set distance [expr {abs($place_x + $width / 2 - $x) + abs($bottom - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $place_x $bottom]
    }
  }
  return $best
}

# Place each cluster, its spares tied low and their outputs open
# Gates and tie cells are kept from every later repair. Flops are left
# free, because a kept flop stops the clock tree builder.
set cluster 0
set spare_count 0
foreach centre $centres {
  lassign [row_place {*}$centre $block_width] x y
  set x [expr {round($x) - round($x) % $site_width}]
  set y [expr {min(max($y - 2 * $row_height, $y_low), $y_high - $block_rows * $row_height)}]
  set y [expr {$y - ($y - $y_low) % $row_height}]
  set prefix [format "spare_c%02d" $cluster]
  set ties {}
  set cursor 0
  set level 0
  foreach cell $cluster_cells {
    lassign $cell kind index group
    set master $spare_master($kind)
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    if {$cursor + [$master getWidth] > $block_width && $cursor > 0} {
      set cursor 0
      incr level
    }
    $inst setLocation [expr {$x + $cursor}] [expr {$y + $level * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    if {$kind eq "tieoff"} {
      set net [odb::dbNet_create $block ${prefix}_low_$group]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $group $net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $group]
        }
      }
      incr spare_count
    }
    if {$kind ne "sdfh"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {group net} $ties {
    $net setDoNotTouch 1
  }
  incr cluster
}

# Place a tie of the other value beside each revision tie
foreach inst $revision_ties {
  set opposite [expr {[[$inst getMaster] getType] eq "CORE_TIEHIGH" ? "tielo" : "tiehi"}]
  if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    set bit [lsearch -exact $revision_ties $inst]
  }
  set spare [odb::dbInst_create $block $spare_master($opposite) spare_rev${bit}_$opposite]
  lassign [$inst getLocation] x y
  $spare setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  incr spare_count
}
if {[llength $revision_ties]} {
  puts "spare: [llength $revision_ties] revision ties kept, each with a spare tie of the other value beside it"
} else {
  puts "spare: no revision tie cells in $::env(FLOW_LEVEL), so no revision spares are placed"
}

global_connect

# Report the clusters and the utilization they cost
set area_after [placed_area]
puts [format "spare: %d clusters of %d spares, %d spares in all, %.2f%% of %d standard cells" \
  $cluster [expr {[llength $cluster_cells] - 2}] $spare_count \
  [expr {100.0 * $spare_count / $cells_before}] $cells_before]
puts [format "spare: columns %.1f um apart at most, rows %.1f um apart, every row place within %.1f um of a cluster centre, %.1f um stated" \
  [expr {2 * $half_x / $dbu}] [expr {$row_pitch / $dbu}] $bound $spare_distance]
puts [format "spare: utilization %.2f%% before, %.2f%% after" \
  [expr {100 * $area_before / $core_area}] [expr {100 * $area_after / $core_area}]]
