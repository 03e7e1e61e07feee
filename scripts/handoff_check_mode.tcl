# Hand-off constraints of one mode on the netlist, at one corner

set mode $part
set corner $check_corner
if {$corner ni {SS FF}} {
  stop "CHECK_CORNER must name SS or FF, not '$corner'"
}
set netlist [need $handoff/${level}_logic.v]
set spef [need $handoff/$level.spef]
set sdc $handoff/${level}_${mode}_$corner.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
need $sdc
if {$extra_sdc ne ""} {
  need $extra_sdc
}

# Read the cells and the blocks, physical and at this corner
judge_read "read_lef" [captured [list read_lef [need $platform/lef/asap7_tech_1x_201209.lef]]]
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(CHECK_MACRO_LEFS)] {
  judge_read "read_lef [file tail $lef]" [captured [list read_lef [need $lef]]] site_warning
}
define_corners $corner
foreach lib [concat [corner_libs $corner] $::env(CHECK_MACRO_LIBS_$corner)] {
  judge_read "read_liberty [file tail $lib]" [captured [list read_liberty -corner $corner [need $lib]]] kit_warning
}

# Link the netlist without its physical cells
judge_read "link" [captured [list read_verilog $netlist]]
judge_read "link" [captured [list link_design $level]]
set without {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![info exists viewed($reference)]} {
    set viewed($reference) [llength [get_lib_cells -quiet */$reference]]
    if {!$viewed($reference)} {
      lappend without $reference
    }
  }
}
if {[llength $without]} {
  fail "link: [llength $without] cell types have no timing view, [lindex $without 0] first"
}

# Read the mode's constraints as the only constraints
lassign [judge_read "read_sdc [file tail $sdc]" [captured [list read_sdc $sdc]] slice_endpoint] - slice_ends
if {$extra_sdc ne ""} {
  judge_read "read_sdc $extra_sdc" [captured [list read_sdc $extra_sdc]]
}

# Read the parasitics after the constraints
# The timer times a load or driver set after the parasitics wrongly until
# they are read again. A driver may stand unannotated only where its net
# has no load.
judge_read "read_spef" [captured [list read_spef $spef]]
set text [captured {report_parasitic_annotation -report_unannotated}]
set reading 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set reading 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set reading 0
    continue
  }
  if {$reading && [string trim $line] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      fail "read_spef: [string trim $line] drives loads unannotated"
    }
  }
}

# Count what the file holds
set kinds {}
set channel [open $sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\w+) } $line -> command]} {
    dict incr kinds $command
  }
}
close $channel
set exceptions 0
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups} {
  if {[dict exists $kinds $command]} {
    incr exceptions [dict get $kinds $command]
  }
}
proc count {kinds command} {
  expr {[dict exists $kinds $command] ? [dict get $kinds $command] : 0}
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
say "read [file tail $sdc]: clocks [join $clocks {, }]; [count $kinds set_input_delay] input and\
  [count $kinds set_output_delay] output delay commands, [count $kinds set_case_analysis] case analyses,\
  $exceptions exceptions; [llength [get_cells *]] cells, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
if {$slice_ends} {
  say "read: $slice_ends warnings name slice inputs in exceptions that the slice's model checks at no register"
}

# Find the clock ports of every mode
set clock_ports {}
foreach file [glob $handoff/${level}_*.sdc] {
  set channel [open $file]
  foreach {- port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} [read $channel]] {
    dict set clock_ports $port 1
  }
  close $channel
}

# Judge what check_setup finds
# A listed endpoint stands when a bound reaches it (the reset synchronizers'
# set_max_delay) or when it is an input that drives nothing. A listed
# input stands when it is another mode's clock, when its paths are bounded
# or when no path starts there. An unclocked register stands only when it
# is a spare flop whose clock pin a tie cell holds.
set text [captured {check_setup -verbose}]
set heading ""
set stood {}
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $heading eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $heading]} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
      dict lappend stood "unread inputs" $name
    } elseif {[llength [worst -to $name -path_delay max]]} {
      dict lappend stood "endpoints under a bound" $name
    } else {
      fail "unconstrained endpoint $name"
    }
  } elseif {[string match "*missing set_input_delay*" $heading]} {
    if {[dict exists $clock_ports $name]} {
      dict lappend stood "clock ports of other modes" $name
    } elseif {[llength [worst -from $name -path_delay max]]} {
      dict lappend stood "inputs under a bound" $name
    } elseif {![any_path [get_ports $name]]} {
      dict lappend stood "inputs with no timed path" $name
    } else {
      fail "input $name has no input delay"
    }
  } elseif {[string match "*unclocked register*" $heading] && [string match spare_* $name]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
      -filter "direction == output"]
    if {[llength $drivers] == 1
        && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      dict lappend stood "spare flops with their clock tied" $name
    } else {
      fail "check_setup: $heading: $name, a spare flop whose clock is not tied"
    }
  } else {
    fail "check_setup: $heading: $name"
  }
}
dict for {kind names} $stood {
  say "check_setup: [llength $names] $kind ([join $names {, }])"
}

# Record the reference pins' clock arrivals for the model check
set channel [open $sdc]
set text [read $channel]
close $channel
set note [open $out/${mode}_${corner}_references.txt w]
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
  regexp {\{([^\}]*)\}} $pin -> pin
  set text [captured [list report_arrival -scene $corner -digits 6 [get_pins $pin]]]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    puts $note "$clock $corner $early $late $pin"
  }
}
close $note

# List the ports by name
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}

# Find sign-off's worst paths that start at an input or end at an output
# They come from sign-off's own facts, one path an endpoint. Returns
# {inputs {{start end slack_ns} ...} outputs {...}}.
proc signoff_port_paths {corner side} {
  set facts [need $::signoff/timing/$::mode/$corner/sta.tsv]
  set paths {inputs {} outputs {}}
  set channel [open $facts]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign $fields - - role at_port slack end start
    if {$at_port} {
      dict lappend paths outputs [list $start $end $slack]
    } elseif {[dict exists $::ports $start]} {
      dict lappend paths inputs [list $start $end $slack]
    }
  }
  close $channel
  return $paths
}

# Find sign-off's worst input-port path of this mode
# Returns {slack_ns startpoint endpoint}.
proc signoff_input_worst {corner side} {
  set found {}
  foreach path [dict get [signoff_port_paths $corner $side] inputs] {
    lassign $path start end slack
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack $start $end]
    }
  }
  return $found
}

# Time the port paths against sign-off's worst
# Inputs come from sign-off's own facts, outputs from its verdicts. The
# figures are kept for the model check.
set figures [open $out/${mode}_${corner}_ports.txt w]
foreach {side check} {max setup min hold} {
  foreach {kind selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    set here [worst {*}$selection -path_delay $side -corner $corner]
    if {$kind eq "inputs"} {
      set there [signoff_input_worst $corner $side]
    } else {
      regexp {^([-0-9.eE+]+) ns \([^)]*\), (\S+) to (\S+)$} [signoff_item output_$check/$mode/$corner] -> slack start end
      set there [list $slack $start $end]
    }
    if {![llength $here]} {
      fail "$check at $kind: no path found"
      continue
    }
    lassign $here slack start end
    puts $figures [list $corner $check $kind $slack]
    set line "$check $kind: worst [ps $slack] ps, $start to $end"
    if {![llength $there]} {
      fail "$line; sign-off lists no such path"
      continue
    }
    set apart [expr {$slack - [lindex $there 0]}]
    append line "; sign-off [ps [lindex $there 0]] ps ([lindex $there 1] to [lindex $there 2]), [ps $apart] ps"
    judged $line $slack $apart $mode $corner sign-off
  }
}
close $figures

# Time sign-off's own reported port paths again
foreach {listing side} {setup.rpt max hold.rpt min} {
  set paths {}
  set channel [open [need $signoff/timing/$mode/$corner/$listing]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start start_kind]} {
      set from_port [string match "*input port*" $start_kind]
    } elseif {[regexp {^Endpoint: (\S+)(.*)$} $line -> end end_kind]} {
      set to_port [string match "*output port*" $end_kind]
    } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> slack]} {
      if {$from_port || $to_port} {
        lappend paths [list $start $from_port $end $to_port $slack]
      }
    }
  }
  close $channel
  set aparts {}
  foreach path $paths {
    lassign $path start from_port end to_port slack
    set from [expr {$from_port ? [get_ports $start] : [get_cells $start]}]
    set to [expr {$to_port ? [get_ports $end] : [get_cells $end]}]
    set here [worst -from $from -to $to -path_delay $side -corner $corner]
    if {![llength $here]} {
      fail "$listing: no path from $start to $end here"
      continue
    }
    set apart [expr {[lindex $here 0] - $slack}]
    lappend aparts $apart
    if {[lindex $here 0] < 0 || $apart > $tolerance} {
      judged "$listing: $start to $end [ps [lindex $here 0]] ps here, [ps $slack] ps in sign-off" \
        [lindex $here 0] $apart $mode $corner sign-off
    }
  }
  if {[llength $aparts]} {
    say "$listing: [llength $paths] port paths of sign-off's report timed again,\
      [ps [tcl::mathfunc::min {*}$aparts]] to [ps [tcl::mathfunc::max {*}$aparts]] ps against sign-off"
  } else {
    say "$listing: no port path in sign-off's report"
  }
}

# Time every port path of sign-off's facts again
# The facts hold each endpoint's worst path. Those that start at an input
# or end at an output are timed here between the same two points, found
# together where this timer's worst path to the endpoint is the same one.
proc endpoint_worst {side corner args} {
  sta::redirect_string_begin
  set failed [catch {sta::find_timing_paths {*}$args -path_delay $side -corner $corner \
    -group_path_count 10000000 -endpoint_path_count 1} ends]
  sta::redirect_string_end
  if {$failed} {
    stop "find_timing_paths $args: [lindex [split $ends \n] 0]"
  }
  set found {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {abs($slack) < 1e10} {
      dict set found [get_full_name [$end pin]] [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}
proc point {name} {
  if {[dict exists $::ports $name]} {
    return [get_ports $name]
  }
  return [get_cells -of_objects [get_pins $name]]
}
set optimistic 0
foreach {side check} {max setup min hold} {
  set paths [signoff_port_paths $corner $side]
  set here_worst [dict create inputs [endpoint_worst $side $corner -from [all_inputs -no_clocks]] \
    outputs [endpoint_worst $side $corner -to [all_outputs]]]
  dict for {kind listed} $paths {
    if {![llength $listed]} {
      continue
    }
    set most {}
    set least {}
    foreach path $listed {
      lassign $path start end there
      set there [expr {$there * 1.0}]
      set here {}
      if {[dict exists $here_worst $kind $end]} {
        lassign [dict get $here_worst $kind $end] slack here_start
        if {$here_start eq $start} {
          set here $slack
        }
      }
      if {$here eq ""} {
        set found [worst -from [point $start] -to [expr {$kind eq "outputs" ? [get_ports $end] : [get_pins $end]}] \
          -path_delay $side -corner $corner]
        if {![llength $found]} {
          fail "$check $kind: no path from $start to $end here"
          continue
        }
        set here [lindex $found 0]
      }
      set apart [expr {$here - $there}]
      if {![llength $most] || $apart > [lindex $most 0]} {
        set most [list $apart $start $end]
      }
      if {![llength $least] || $apart < [lindex $least 0]} {
        set least [list $apart $start $end]
      }
      if {$apart > $tolerance} {
        incr optimistic
        if {$optimistic <= 20} {
          fail "$check $kind: $start to $end [ps $here] ps here, [ps $there] ps in sign-off,\
            more optimistic by [ps $apart] ps"
        }
      }
    }
    say "$check $kind: [llength $listed] port paths of sign-off's facts timed again,\
      [ps [lindex $least 0]] ps ([lindex $least 1] to [lindex $least 2]) to\
      [ps [lindex $most 0]] ps ([lindex $most 1] to [lindex $most 2]) against sign-off"
  }
}
if {$optimistic > 20} {
  fail "[expr {$optimistic - 20}] more port paths more optimistic than sign-off by over [ps $tolerance] ps"
}
