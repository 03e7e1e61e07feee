# Flat timing across the hierarchy

source scripts/pending.tcl

set level $::env(FLOW_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLOW_CORNER)
set platform $::env(FLOW_PLATFORM)
set report_file $::env(FLAT_REPORT)
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
set sdc $constraints/${level}_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set name "$level $mode $corner"

# Stop at the first fault that leaves no figure to judge
proc fail {text} {
  puts "flat: $::name FAIL $text"
  exit 1
}

# Capture what a timer command prints
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: [lindex [split $message \n] 0]"
  }
  return $text
}

# Check the inputs
set netlists [list $::env(FLAT_SLICE_NETLIST)]
set slice_spef $::env(FLAT_SLICE_SPEF)
set inputs [list $sdc $::env(FLAT_SLICE_NETLIST) $slice_spef]
if {$level eq "voqs_top"} {
  lappend netlists $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  lappend inputs $::env(FLAT_TOP_NETLIST) $top_spef
}
set macro_libs $::env(FLAT_MACRO_LIBS)
foreach path [concat $inputs $macro_libs] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
puts "flat: $name from [join $netlists {, }] with $sdc"

# Read the cells of the corner and the register files
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set cell_libraries [get_libs *]
foreach lib $macro_libs {
  read_liberty $lib
}
foreach library [get_libs *] {
  if {$library ni $cell_libraries} {
    foreach lib_cell [get_lib_cells "[get_name $library]/*"] {
      set macro([get_name $lib_cell]) 1
    }
  }
}

# Link the final netlists
# The netlists carry fillers and taps, which have no timing view and link
# as empty boxes. Any other cell without a view is a link error.
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design $level} message]} {
  fail "link: $message"
}
set unknown {}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {[info exists known($reference)]} {
    continue
  }
  set known($reference) 1
  set lib_cell [get_lib_cells -quiet */$reference]
  if {$lib_cell eq "" && $reference ne "voqs_slice"
      && ![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $reference]} {
    lappend unknown $reference
  }
}
if {[llength $unknown]} {
  fail "link: no timing view for [lrange $unknown 0 4]"
}
puts "flat: $name linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, the slice's once for each of its instances
set parts {}
if {$level eq "voqs_top"} {
  set slices [get_cells -filter "ref_name == voqs_slice" *]
  if {[llength $slices] != 8} {
    fail "link: [llength $slices] slice instances, 8 expected"
  }
  captured [list read_spef $top_spef]
  foreach slice $slices {
    set path [get_full_name $slice]
    if {[llength [get_cells -quiet "$path/*"]] == 0} {
      fail "link: slice $path has no cells"
    }
    captured [list read_spef -path $path $slice_spef]
    lappend parts $path
  }
} else {
  captured [list read_spef $slice_spef]
}

puts "flat: $name parasitics read for $level[expr {[llength $parts] ? " and [llength $parts] slice instances" : ""}]"

# Share of annotated drivers, for each slice instance and the rest
# A driver that has no parasitics or reaches only some of its loads counts
# as unannotated. Spare cells are left out, because their outputs are open
# and carry no parasitics until a metal change uses them.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "annotation report not understood"
}
foreach part [concat $parts [list $level]] {
  set missing($part) 0
  set drivers($part) 0
}
set listed {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  lappend listed $pin
  set pin [string map {\\ ""} $pin]
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} $pin]} {
    continue
  }
  set owner $level
  foreach part $parts {
    if {[string first "$part/" $pin] == 0} {
      set owner $part
    }
  }
  incr missing($owner)
}
if {[llength $listed] != $unannotated_count + $partial_count} {
  fail "annotation report lists [llength $listed] drivers, counts [expr {$unannotated_count + $partial_count}]"
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
    continue
  }
  set pin_name [get_full_name $pin]
  if {[regexp {(^|/)spare_[^/]*/[^/]+$} $pin_name]} {
    continue
  }
  set owner $level
  foreach part $parts {
    if {[string first "$part/" $pin_name] == 0} {
      set owner $part
    }
  }
  incr drivers($owner)
}
incr drivers($level) [llength [all_inputs]]
set annotation_ok 1
set lowest 100.0
set shares {}
foreach part [concat $parts [list $level]] {
  if {$drivers($part) == 0} {
    fail "no drivers found in $part"
  }
  set share [expr {100.0 * ($drivers($part) - $missing($part)) / $drivers($part)}]
  lappend shares [format "%s %.2f%% of %d" $part $share $drivers($part)]
  if {$share < 99.0} {
    set annotation_ok 0
  }
  set lowest [expr {min($lowest, $share)}]
}

# Time the mode with the built clock trees
set ::clock_tree_built 1
captured [list read_sdc $sdc]

# Gather the figures
foreach {side flag} {setup -max hold -min} {
  set text [captured [list report_worst_slack $flag -digits 2]]
  if {![regexp {worst slack \S+ (-?[0-9.]+)\s*$} $text -> worst($side)]} {
    fail "$side worst slack not understood: [string trim $text]"
  }
  set text [captured [list report_tns $flag -digits 2]]
  if {![regexp {tns \S+ (-?[0-9.]+)\s*$} $text -> tns($side)]} {
    fail "$side TNS not understood: [string trim $text]"
  }
  set violators($side) [sta::endpoint_violation_count [string range $flag 1 end]]
  if {![string is integer -strict $violators($side)]} {
    fail "$side violator count not understood"
  }
  if {abs($worst($side)) >= 1e6} {
    fail "$side has no constrained endpoint"
  }
}

# Latest arrival at a pin over both edges, or "" where nothing arrives
proc latest_arrival {pin} {
  set latest ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6
        && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

# Measure the split at the slice pins in the core clock's modes
# Each side of a slice pin gets 40% of the period and the wire 20%. The slice
# was closed against 60% of input delay, so the top must deliver its inputs
# by then, and the slice must launch its outputs within its own 40%. Both
# count from the mean clock arrival at that slice's registers.
set split_lines {}
set split_misses {}
set slice_lines {}
if {$level ne "voqs_top"} {
  lappend split_lines "split does not apply at the slice level"
} elseif {[llength [get_clocks -quiet clk]] == 0} {
  lappend split_lines "split does not apply without the core clock"
} else {
  set period [get_property [get_clocks clk] period]
  set budget(input) [expr {0.6 * $period}]
  set budget(output) [expr {0.4 * $period}]

  # Find each slice's mean register clock arrival
  # Register files and clock gates are no sinks of the tree, as at the slice
  # level, and spare flops have their clock tied low. Without a LEF the register files don't read as macros, so they
  # are known by their Liberty files.
  foreach part $parts {
    set clock_sum($part) 0.0
    set clock_count($part) 0
  }
  foreach clock_pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set pin_name [get_full_name $clock_pin]
    set cell [get_cells -of_objects $clock_pin]
    set reference [get_property $cell ref_name]
    if {[info exists macro($reference)] || [string match ICG* $reference]
        || [regexp {(^|/)spare_} [get_full_name $cell]]} {
      continue
    }
    foreach part $parts {
      if {[string first "$part/" $pin_name] != 0} {
        continue
      }
      set early [get_property $clock_pin arrival_min_rise]
      set late [get_property $clock_pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) >= 1e6 || abs($late) >= 1e6} {
        fail "split: no clock arrival at $pin_name"
      }
      set clock_sum($part) [expr {$clock_sum($part) + ($early + $late) / 2}]
      incr clock_count($part)
    }
  }

  # Time each slice pin at its first leaf load or its leaf driver
  # The clock and the test pins held by case analysis carry no data, nor do
  # tied pins and inputs that the slice leaves unloaded. The chain pins are
  # left out too, because with scan_en held low in these modes nothing
  # captures what they carry.
  foreach direction {input output} {
    set latest($direction) ""
    set count($direction) 0
    set skipped($direction) 0
  }
  foreach part $parts {
    if {$clock_count($part) == 0} {
      fail "split: no registers on clk in $part"
    }
    set mean [expr {$clock_sum($part) / $clock_count($part)}]
    set part_worst(input) ""
    set part_worst(output) ""
    set slice [get_cells $part]
    foreach boundary_pin [get_pins -of_objects $slice] {
      set port [get_property $boundary_pin name]
      set direction [get_property $boundary_pin direction]
      if {$port in {clk test_mode scan_en} || [string match scan_* $port]
          || $direction ni {input output}} {
        continue
      }
      set inside [get_nets -quiet "$part/$port"]
      if {$inside eq ""} {
        fail "split: no net inside $part for $port"
      }
      if {$direction eq "input"} {
        set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $boundary_pin] -filter "direction == output"]
        set leaf [lindex [get_pins -quiet -of_objects $inside -filter "direction == input"] 0]
        if {$leaf eq ""} {
          incr skipped(input)
          continue
        }
      } else {
        set source [get_pins -quiet -of_objects $inside -filter "direction == output"]
        set leaf $source
        if {[llength $leaf] != 1} {
          fail "split: [llength $leaf] leaf drivers on $part/$port"
        }
      }
      if {[llength $source] == 1
          && [string match TIE* [get_property [get_cells -of_objects $source] ref_name]]} {
        incr skipped($direction)
        continue
      }
      set arrival [latest_arrival $leaf]
      if {$arrival eq ""} {
        fail "split: no arrival at [get_full_name $leaf] for $part/$port"
      }
      set time [expr {$arrival - $mean}]
      incr count($direction)
      if {$latest($direction) eq "" || $time > $latest($direction)} {
        set latest($direction) $time
        set latest_pin($direction) "[get_full_name $leaf] ($port)"
      }
      if {$part_worst($direction) eq "" || $time > $part_worst($direction)} {
        set part_worst($direction) $time
        set part_port($direction) $port
      }
    }
    if {$part_worst(input) eq "" || $part_worst(output) eq ""} {
      fail "split: no data pins timed on $part"
    }
    lappend slice_lines [format "%s mean clock %.1f ps over %d registers, inputs %.1f ps (%s), outputs %.1f ps (%s)" \
      $part $mean $clock_count($part) $part_worst(input) $part_port(input) $part_worst(output) $part_port(output)]
  }

  # Compare the worst of each direction with its budget
  foreach direction {input output} {
    if {$count($direction) == 0} {
      fail "split: no slice ${direction}s timed"
    }
    set line [format "split %ss %.1f ps at %s, budget %.1f ps, %d pins timed, %d tied or unloaded" \
      $direction $latest($direction) $latest_pin($direction) $budget($direction) $count($direction) $skipped($direction)]
    lappend split_lines $line
    if {$latest($direction) > $budget($direction)} {
      lappend split_misses $line
    }
  }
}
foreach line $split_lines {
  puts "flat: $name $line"
}

# Write the report
set paths [captured {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance} -digits 1}]
append paths [captured {report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance} -digits 1}]
set channel [open $report_file w]
puts $channel "Flat timing of $level, mode $mode, corner $corner"
puts $channel "Constraints $sdc"
puts $channel "Netlists [join $netlists {, }]"
puts $channel ""
puts $channel "Annotated drivers"
foreach line $shares {
  puts $channel "  $line"
}
puts $channel "  $unannotated_count without parasitics and $partial_count in part, among them"
foreach pin [lrange $listed 0 19] {
  puts $channel "    $pin"
}
puts $channel ""
puts $channel [format "%-6s %10s %12s %10s" check "worst ps" "TNS ps" violating]
foreach side {setup hold} {
  puts $channel [format "%-6s %10.2f %12.2f %10d" $side $worst($side) $tns($side) $violators($side)]
}
puts $channel ""
puts $channel "Slice boundary split, from the mean register clock arrival of each slice"
foreach line [concat $split_lines $slice_lines] {
  puts $channel "  $line"
}
puts $channel ""
puts $channel $paths
close $channel

# Judge the mode and corner
set timing_ok [expr {$worst(setup) >= 0 && $worst(hold) >= 0}]
set detail [format "setup %.1f ps (TNS %.1f, %d violating), hold %.1f ps (TNS %.1f, %d violating), annotated at least %.2f%%" \
  $worst(setup) $tns(setup) $violators(setup) $worst(hold) $tns(hold) $violators(hold) $lowest]
set check_name $level
if {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne ""} {
  set check_name $::env(CHECK_NAME)
}
set key $check_name-flat-$mode-$corner
set reason [pending_reason $key]
if {!$annotation_ok} {
  puts "flat: $name FAIL $detail, under 99% in: $shares"
  exit 1
} elseif {!$timing_ok && $reason ne ""} {
  puts "flat: $name pending $detail ($key: $reason)"
} elseif {!$timing_ok} {
  puts "flat: $name FAIL $detail"
  exit 1
} elseif {$reason ne ""} {
  puts "flat: $name FAIL $detail, but signoff/pending still lists $key"
  exit 1
}

# Judge the split at the slice pins
set split_key $check_name-flat-split-$mode-$corner
set split_reason [pending_reason $split_key]
if {[llength $split_misses] && $split_reason ne ""} {
  puts "flat: $name pending $detail, split over budget ($split_key: $split_reason)"
} elseif {[llength $split_misses]} {
  puts "flat: $name FAIL $detail, split over budget: [join $split_misses {; }]"
  exit 1
} elseif {$split_reason ne ""} {
  puts "flat: $name FAIL $detail, split within budget, but signoff/pending still lists $split_key"
  exit 1
} elseif {$timing_ok} {
  puts "flat: $name PASS $detail"
}
