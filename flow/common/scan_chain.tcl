# Scan chain helpers
# The procs read the block and its database units from ::block and ::dbu.

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chain: the design has no port $name"
  }
  box_center [[lindex [$bterm getBPins] 0] getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order flops in vertical bands, down one band and up the next
# Each flop is {inst x y}. Returns the band count and the ordered flops.
proc band_order {flops band_width} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set bands [expr {max(2, 2 * round(($high - $low) / $band_width / 2.0))}]
  set width [expr {($high - $low) / $bands + 1e-6}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(($x - $low) / $width))}]
    lappend keyed [list $inst $band [expr {$band % 2 ? $y : -$y}] $x $y]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [list $bands [lmap item $keyed {list [lindex $item 0] [lindex $item 3] [lindex $item 4]}]]
}

# Turn an order around where that shortens the way from start to end
proc orient_order {order start_xy end_xy} {
  set first [lrange [lindex $order 0] 1 2]
  set last [lrange [lindex $order end] 1 2]
  if {[distance $start_xy $last] + [distance $first $end_xy]
      < [distance $start_xy $first] + [distance $last $end_xy]} {
    return [lreverse $order]
  }
  return $order
}

# Move the last flop that is no synchronizer stage to the chain end
# A chain that ends on a synchronizer's first stage gives the crossing
# check a path from scan_out into the synchronizer.
proc end_off_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync* [[lindex $order $index 0] getName]]} {
      set flop [lindex $order $index]
      return [linsert [lreplace $order $index $index] end $flop]
    }
  }
  error "scan chain: every flop of the chain is a synchronizer stage"
}

# Find the buffer that drives an output port
proc port_buffer {name} {
  set net [[$::block findBTerm $name] getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan chain: port $name is not driven by a buffer"
  }
  return $driver
}

# Join each flop's scan input to the output before it
# Returns the net of the last flop's output. Each flop is written to the
# report with its place and whether it holds the inverted bit.
proc link_flops {previous order report chain} {
  set position 0
  foreach item $order {
    lassign $item inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block [$inst getName]_scan]
      $output connect $previous
    }
    puts $report [format "%d %d %s %.2f %.2f %s" $chain $position [$inst getName] $x $y \
      [expr {$position % 2 ? "yes" : "no"}]]
    incr position
  }
  return $previous
}

# Drive an output port's buffer from a net, in place of what drove it
# Returns the net that was taken off, for remove_idle_ties.
proc drive_port {name net} {
  set input [[port_buffer $name] findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  return $old
}

# Remove tie cells whose nets have lost every load
# Kept ties, such as the revision register's bits, stay.
proc remove_idle_ties {nets} {
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set loads 0
    set tie_cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]
          && ![[$iterm getInst] isDoNotTouch]} {
        lappend tie_cells [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $tie_cells {
        puts "scan chain: removed tie [$inst getName]"
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
}
