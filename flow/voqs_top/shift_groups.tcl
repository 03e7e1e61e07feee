# Shift clock group arrivals
# The layout is the database or DEF named by FLOW_INPUT, timed at the one
# corner that FLOW_CORNER names. Exits 1 when a limit is missed or cannot be measured.

# Limits of the specification
set step_target 1250.0
set step_tolerance 0.15
set skew_limit 120.0

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "groups: pass  $text"
  } else {
    puts "groups: FAIL  $text"
    incr ::failures
  }
}

source flow/common/open.tcl
set corner $::env(FLOW_CORNER)
set layout $::env(FLOW_INPUT)
if {![file exists $layout]} {
  puts "groups: FAIL  no layout at $layout"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Time the shift mode with the built trees
# Routed wires are extracted, placed ones estimated as in the flow.
set ::clock_tree_built 1
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
read_sdc $constraints/voqs_top_shift.sdc
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(FLOW_BUILD)/reports/groups_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "groups: $layout at $corner, [expr {$routed ? "extracted" : "estimated"}] wires"

# Read the slices' own clock latency from their view at this corner
# The first entry of the late clock tree table stands for a sharp edge.
set handle [open [lindex $::env(FLOW_MACRO_LIBS_$corner) 0]]
set view [read $handle]
close $handle
set slice_latency 0.0
regexp {timing_type : max_clock_tree_path;.*?values\("([-0-9.]+),} $view -> slice_latency
unset view
puts [format "groups: slice view latency %.1f ps" $slice_latency]

# Collect the arrival of every member of each group
# Group g is slices g and g+4, and group 0 also holds the top's registers.
# Spare flops have their clock tied low and belong to no group.
for {set group 0} {$group < 4} {incr group} {
  set members($group) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "voqs_slice"} {
    if {![regexp {\[(\d+)\\?\]} $name -> slice]} {
      error "groups: no slice number in $name"
    }
    set pin [get_pins [get_full_name [get_cells $name]]/clk]
    set arrival [expr {[get_property $pin arrival_max_rise] + $slice_latency}]
    lappend members([expr {$slice % 4}]) [list $name $arrival]
  } elseif {[string match SDF* $master] && ![string match spare_* $name]} {
    set pin [get_pins [get_full_name [get_cells $name]]/CLK]
    lappend members(0) [list $name [get_property $pin arrival_max_rise]]
  }
}

# Measure each group and the step from the one before
set previous {}
for {set group 0} {$group < 4} {incr group} {
  set arrivals [lmap member $members($group) {lindex $member 1}]
  if {[llength $arrivals] < 2 || "INF" in $arrivals || "-INF" in $arrivals} {
    verdict 0 "group $group has [llength $arrivals] timed members"
    continue
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$late - $early}]
  puts [format "groups: %s group %d, %d members, arrival %.1f ps on average, %.1f to %.1f ps" \
    $corner $group [llength $arrivals] $mean $early $late]
  verdict [expr {$skew <= $skew_limit}] \
    [format "%s group %d skew %.1f ps, at most %.0f" $corner $group $skew $skew_limit]

  if {$previous ne ""} {
    set step [expr {$mean - $previous}]
    if {$corner eq "SS"} {
      set low [expr {$step_target * (1 - $step_tolerance)}]
      set high [expr {$step_target * (1 + $step_tolerance)}]
      verdict [expr {$step >= $low && $step <= $high}] \
        [format "SS step from group %d to %d %.1f ps, within %.0f to %.0f" \
          [expr {$group - 1}] $group $step $low $high]
    } else {
      puts [format "groups: %s step from group %d to %d %.1f ps (%.2f of the SS target)" \
        $corner [expr {$group - 1}] $group $step [expr {$step / $step_target}]]
    }
  }
  set previous $mean
}

if {$failures > 0} {
  puts "groups: $failures limits missed at $corner in $layout"
  exit 1
}
puts "groups: all limits met at $corner in $layout"
