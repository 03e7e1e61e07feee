# Hand-off abstract and timing views in a wrapper

set lef [need $handoff/$level.lef]
set netlist [need $handoff/${level}_logic.v]
set corners {SS TT FF}

# Read the macro's abstract
judge_read "read_lef" [captured [list read_lef [need $platform/lef/asap7_tech_1x_201209.lef]]]
judge_read "read_lef [file tail $lef]" [captured [list read_lef $lef]]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "$lef holds no block $level"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# Read the cells' abstracts, which an integrator's session holds anyway
foreach cells [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  judge_read "read_lef [file tail $cells]" [captured [list read_lef $cells]] site_warning
}

# Read the timing views, one corner each, with the kit's buffers
define_corners {*}$corners
foreach corner $corners {
  set lib [need $handoff/${level}_$corner.lib]
  judge_read "read_liberty [file tail $lib]" [captured [list read_liberty -corner $corner $lib]]
  set buffers [need $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
  judge_read "read_liberty [file tail $buffers]" [captured [list read_liberty -corner $corner $buffers]] kit_warning
}

# Write the wrapper from the netlist's ports
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "module $level \\(" $text]} {
  stop "$netlist holds no module $level"
}
set ports {}
set netlist_pins {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend ports [list $direction [string trim $range] $name]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_pins "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_pins $name $direction
  }
}
set wrapper $out/${level}_wrapper.v
set channel [open $wrapper w]
puts $channel "// Integrator's wrapper of $level, written by scripts/handoff_check_macro.tcl"
puts $channel "module ${level}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $channel "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel

# Link the wrapper on the timing view
judge_read "link" [captured [list read_verilog $wrapper]]
judge_read "link" [captured [list link_design ${level}_wrapper]]
if {[get_property [get_cells u_block] ref_name] ne $level || ![llength [get_lib_cells -quiet */$level]]} {
  stop "u_block is not bound to the timing view of $level"
}
set lib_pins {}
foreach pin [get_pins u_block/*] {
  dict set lib_pins [get_property $pin lib_pin_name] [get_property $pin direction]
}

# Hold the abstract, the timing view and the netlist to one pin list
foreach {name pins} [list LEF $lef_pins Liberty $lib_pins] {
  set missing [lmap pin [dict keys $netlist_pins] {expr {[dict exists $pins $pin] ? [continue] : $pin}}]
  set extra [lmap pin [dict keys $pins] {expr {[dict exists $netlist_pins $pin] ? [continue] : $pin}}]
  set turned [lmap pin [dict keys $pins] {
    if {![dict exists $netlist_pins $pin] || [dict get $pins $pin] eq [dict get $netlist_pins $pin]} continue
    set pin
  }]
  if {[llength $missing]} {
    fail "$name lacks [llength $missing] of the netlist's ports, [lindex $missing 0] first"
  }
  if {[llength $extra]} {
    fail "$name has [llength $extra] pins that the netlist lacks, [lindex $extra 0] first"
  }
  if {[llength $turned]} {
    fail "$name gives [llength $turned] pins another direction, [lindex $turned 0] first"
  }
}
say "read [file tail $lef] and [join [lmap corner $corners {format ${level}_$corner.lib}] {, }]; wrapper\
  [file tail $wrapper] links u_block to them; [dict size $netlist_pins] pins agree in the netlist, LEF and Liberty"

# Time the wrapper's ports through the model, functional mode
# The clocks, drivers, loads and budgets are those of the hand-off
# constraints of each corner, and the model's own clock tree paths reach
# its pins. Those count from a reference register's clock arrival inside
# the block, which the functional check recorded at that corner, so each
# budget is moved by that arrival as the netlist times it: the late one
# launches inputs and captures outputs for hold, the early one launches
# inputs for hold and captures outputs for setup.
set arrivals {}
set netlist_slack {}
foreach corner {SS FF} {
  set channel [open [need $out/func_${corner}_references.txt]]
  while {[gets $channel line] >= 0} {
    lassign $line clock - early late pin
    dict set arrivals $clock $corner [list $early $late]
  }
  close $channel
  set channel [open [need $out/func_${corner}_ports.txt]]
  while {[gets $channel line] >= 0} {
    lassign $line - check kind slack
    dict set netlist_slack "$corner $check $kind" $slack
  }
  close $channel
}

# Read a corner's constraints: clocks, drivers and loads once, and the budgets
proc budgets {sdc {settings 0}} {
  set found {}
  set channel [open $sdc]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\] -(max|min) (\S+) (.*)$} \
        $line -> command clock side delay objects]} {
      lappend found [list $command $clock $side $delay $objects]
    } elseif {$settings && [regexp {^create_clock (.*)$} $line -> arguments]} {
      uplevel #0 create_clock $arguments
    } elseif {$settings && [regexp {^(set_clock_uncertainty|set_driving_cell|set_load) (.*)$} $line -> command arguments]} {
      uplevel #0 $command $arguments
    }
  }
  close $channel
  if {![llength $found]} {
    stop "$sdc gives no port budgets"
  }
  return $found
}
budgets [need $handoff/${level}_func_SS.sdc] 1
set_propagated_clock [all_clocks]
foreach {corner side check} {SS max setup SS min hold FF min hold} {
  foreach budget [budgets [need $handoff/${level}_func_$corner.sdc]] {
    lassign $budget command clock delay_side delay objects
    if {![dict exists $arrivals $clock $corner]} {
      stop "no arrival of $clock at $corner in $out/func_${corner}_references.txt"
    }
    lassign [dict get $arrivals $clock $corner] early late
    switch $command,$delay_side {
      set_input_delay,max { set moved [expr {$delay + $late}] }
      set_input_delay,min { set moved [expr {$delay + $early}] }
      set_output_delay,max { set moved [expr {$delay - $early}] }
      set_output_delay,min { set moved [expr {$delay - $late}] }
    }
    $command -clock $clock -$delay_side $moved [subst $objects]
  }
  foreach {kind selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    set here [worst {*}$selection -path_delay $side -corner $corner]
    if {![llength $here]} {
      fail "$corner $check $kind: the model times no port path"
      continue
    }
    lassign $here slack start end
    set key "$corner $check $kind"
    if {![dict exists $netlist_slack $key]} {
      stop "no netlist figure for $key in $out/func_${corner}_ports.txt"
    }
    set there [dict get $netlist_slack $key]
    set apart [expr {$slack - $there}]
    judged "$corner $check $kind through the model: [ps $slack] ps, $start to $end; netlist [ps $there] ps,\
      [ps $apart] ps" $slack $apart func $corner "the netlist"
  }
}
