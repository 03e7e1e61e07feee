# Scan chains in shift order

source flow/common/open.tcl

set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Read the slice's chains, which the top's chains pass through
# Each is {inverting {name master inverted}...}, keyed by the slice's
# scan_in pin.
set slice_chains {}
if {$::env(FLOW_SLICE_CHAINS) ne ""} {
  set channel [open $::env(FLOW_SLICE_CHAINS)]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain \d+ (\S+) (\S+) group \S+ cells (\d+) inverting (yes|no)$} $line -> scan_in scan_out cells inverting]} {
      dict set slice_chains $scan_in [list $scan_out $cells [expr {$inverting eq "yes"}] {}]
      continue
    }
    if {![regexp {^cell \d+ \d+ (\S+) (\S+) group \S+ inverted (yes|no)$} $line -> name master inverted]} {
      error "scan chains: $::env(FLOW_SLICE_CHAINS):$number: line not understood: $line"
    }
    set chain [dict get $slice_chains $scan_in]
    lset chain 3 end+1 [list $name $master [expr {$inverted eq "yes"}]]
    dict set slice_chains $scan_in $chain
  }
  close $channel
  dict for {scan_in chain} $slice_chains {
    if {[llength [lindex $chain 3]] != [lindex $chain 1]} {
      error "scan chains: the slice's chain at $scan_in lists [llength [lindex $chain 3]] cells, not [lindex $chain 1]"
    }
  }
}

# Shift groups from the scan clocks at each register
# The fabric registers shift with group 0.
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
if {$level eq "voqs_top"} {
  read_sdc $constraints/${level}_shift.sdc
}
proc group_of {pin_name} {
  if {$::level ne "voqs_top"} {
    return -
  }
  set clocks [lmap clock [get_property [get_pins $pin_name] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan chains: $pin_name has the shift clocks {$clocks}, not one"
  }
  if {$clocks eq "scan_clk_fabric"} {
    return 0
  }
  if {![regexp {^scan_clk_group(\d)$} $clocks -> group]} {
    error "scan chains: $pin_name is clocked by $clocks in shift"
  }
  return $group
}

# Find the scan input, slice pin or scan_out port that a net feeds
# The search runs through buffers, delay cells and inverters, and returns
# {kind object inversions} for the one scan load it finds.
proc scan_load {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list cell $inst $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list slice $iterm $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set flip [string match INV* $master]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inversions + $flip}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "scan chains: net [[lindex [dict keys $seen] 0] getName] feeds [llength $found] scan loads, not one"
  }
  return [lindex $found 0]
}

# Trace every chain from its scan_in port
set chains {}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set traced 0
foreach scan_in $scan_ins {
  regexp {\[(\d+)\]} $scan_in -> chain
  set net [[$block findBTerm $scan_in] getNet]
  set inverted 0
  set cells {}
  while 1 {
    lassign [scan_load $net] kind object inversions
    set inverted [expr {($inverted + $inversions) % 2}]
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }
    if {$kind eq "cell"} {
      set name [$object getName]
      lappend cells [list $name [[$object getMaster] getName] [group_of $name/CLK] $inverted]
      set qn [$object findITerm QN]
      if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
        error "scan chains: $name has no QN net to follow"
      }
      set net [$qn getNet]
      set inverted [expr {1 - $inverted}]
      incr traced
      continue
    }

    # Pass through the slice's own chain
    set slice [$object getInst]
    set pin [[$object getMTerm] getName]
    if {![dict exists $slice_chains $pin]} {
      error "scan chains: no chain of the slice starts at $pin"
    }
    lassign [dict get $slice_chains $pin] slice_out count inverting slice_cells
    set group [group_of [$slice getName]/clk]
    foreach cell $slice_cells {
      lassign $cell name master cell_inverted
      lappend cells [list [$slice getName]/$name $master $group [expr {($inverted + $cell_inverted) % 2}]]
    }
    set inverted [expr {($inverted + $inverting) % 2}]
    set net [[$slice findITerm $slice_out] getNet]
    if {$net eq "NULL"} {
      error "scan chains: [$slice getName]/$slice_out drives no net"
    }
  }
  set group [lindex $cells 0 2]
  dict set chains $chain [list $scan_in $scan_out $group $inverted $cells]
  puts "scan chains: chain $chain from $scan_in to $scan_out, [llength $cells] cells, group $group"
}

# Hold the chains to the design's scan cells and the top's shift groups
# Chain k starts in slice k/2, whose group is (k/2) mod 4. Spare flops are
# on no chain until a metal change uses them.
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_cells
  }
}
if {$traced != $scan_cells} {
  error "scan chains: the chains hold $traced of the $scan_cells scan cells of $level"
}
if {$level eq "voqs_top"} {
  dict for {chain item} $chains {
    if {[lindex $item 2] != ($chain / 2) % 4} {
      error "scan chains: chain $chain starts in group [lindex $item 2], not [expr {($chain / 2) % 4}]"
    }
  }
}

# Write the chains
set final build/$level/12_finish
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) ne ""} {
  set final $::env(CHECK_FINAL)
}
set file [open $output.tmp w]
puts $file "# $level scan chains in shift order"
if {$level eq "voqs_top"} {
  puts $file "# Generated by flow/handoff/scan_chains.tcl (make handoff) from $final.odb and the"
  puts $file "# slice's own chains in $::env(FLOW_SLICE_CHAINS)."
} else {
  puts $file "# Generated by flow/handoff/scan_chains.tcl (make handoff) from $final.odb."
  puts $file "# The slice shifts on one clock, so its groups stand as -. Slice s of the top shifts in group s mod 4."
}
puts $file "# A chain line gives its scan_in and scan_out pins, its shift group, its length and whether scan_out"
puts $file "# gives the complement of the bit at scan_in. Its cells follow in shift order from scan_in, each with"
puts $file "# its cell type, its shift group and whether it holds the complement of the bit that entered at scan_in."
puts $file "# Group g takes the scan clock g quarter periods (1.25 ns at SS) after group 0. Instance names are the"
puts $file "# timer's, with the database's escapes."
dict for {chain item} $chains {
  lassign $item scan_in scan_out group inverted cells
  puts $file "chain $chain $scan_in $scan_out group $group cells [llength $cells] inverting [expr {$inverted ? "yes" : "no"}]"
  set position 0
  foreach cell $cells {
    lassign $cell name master cell_group cell_inverted
    puts $file "cell $chain $position $name $master group $cell_group inverted [expr {$cell_inverted ? "yes" : "no"}]"
    incr position
  }
}
close $file
file rename -force $output.tmp $output
puts "scan chains: wrote $output, [dict size $chains] chains, $traced scan cells of $level"
