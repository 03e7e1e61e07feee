# Flat timing across the hierarchy

source scripts/pending.tcl

set level $::env(FLOW_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLOW_CORNER)
set platform $::env(FLOW_PLATFORM)
set report_file $::env(FLAT_REPORT)
set sdc constraints/${level}_$mode.sdc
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
foreach lib $macro_libs {
  read_liberty $lib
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
# as unannotated.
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
puts $channel $paths
close $channel

# Judge the mode and corner
set timing_ok [expr {$worst(setup) >= 0 && $worst(hold) >= 0}]
set detail [format "setup %.1f ps (TNS %.1f, %d violating), hold %.1f ps (TNS %.1f, %d violating), annotated at least %.2f%%" \
  $worst(setup) $tns(setup) $violators(setup) $worst(hold) $tns(hold) $violators(hold) $lowest]
set key $level-flat-$mode-$corner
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
} else {
  puts "flat: $name PASS $detail"
}
