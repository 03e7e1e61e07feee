# Flat constraints of one mode at one corner

source flow/common/open.tcl

set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set output $::env(FLOW_OUTPUT)
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)] && $::env(FLOW_CONSTRAINTS) ne ""} {
  set constraints $::env(FLOW_CONSTRAINTS)
}
set mode_sdc $constraints/${level}_$mode.sdc
if {[info exists ::env(FLOW_MODE_SDC)]} {
  set mode_sdc $::env(FLOW_MODE_SDC)
}

if {[llength $corners] != 1} {
  error "sdc: a flat file holds one corner, not $corners"
}

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1

namespace eval ::handoff {
  variable calls {}
  variable used {}
  variable queries {}
  variable done 0
  variable inside 0

  # Commands that set constraints, and those of them that are exceptions
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive set_load set_input_transition
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_max_time_borrow set_ideal_network set_ideal_latency set_ideal_transition group_path
    set_clock_gating_check set_data_check set_wire_load_model set_operating_conditions set_units
    set_fanout_load set_port_fanout_number set_disable_inferred_clock_gating set_resistance set_max_area
  }
  variable exceptions {
    create_generated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_max_time_borrow set_ideal_network set_ideal_latency set_ideal_transition
  }
  variable query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers
  }
}

# Lines of a constraint file, read once
proc ::handoff::lines {file} {
  variable text
  if {![info exists text($file)]} {
    set channel [open $file]
    set text($file) [split [read $channel] \n]
    close $channel
  }
  return $text($file)
}

proc ::handoff::indent {line} {
  expr {[string length $line] - [string length [string trimleft $line]]}
}

# The comment block that governs a command at a line
# It is the nearest block above the command at its own indentation, within
# its step (no blank line between) and its enclosing block.
proc ::handoff::comment_above {file number} {
  set lines [lines $file]
  set depth [indent [lindex $lines $number-1]]
  for {set at [expr {$number - 2}]} {$at >= 1} {incr at -1} {
    set line [lindex $lines $at]
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      return {}
    }
    if {[indent $line] < $depth} {
      return {}
    }
    if {[string index $trimmed 0] eq "#" && [indent $line] == $depth} {
      set last $at
      while {$at >= 1 && [string index [string trim [lindex $lines $at-1]] 0] eq "#"
             && [indent [lindex $lines $at-1]] == $depth} {
        incr at -1
      }
      return [list $file:$at [lmap line [lrange $lines $at $last] {string trim $line}]]
    }
  }
  return {}
}

# The lines that open the blocks around a line, outermost first
# Tcl compiles if, for and switch bodies inline, so they have no frame of
# their own and are found from the indentation. An else line stands for
# its if.
proc ::handoff::enclosing {file number} {
  set lines [lines $file]
  set depth [indent [lindex $lines $number-1]]
  set found {}
  for {set at [expr {$number - 2}]} {$at >= 0 && $depth > 0} {incr at -1} {
    set line [lindex $lines $at]
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#" || [indent $line] >= $depth} {
      continue
    }
    set depth [indent $line]
    if {[string index $trimmed 0] eq "\}"} {
      while {$at > 0} {
        incr at -1
        set line [lindex $lines $at]
        if {[indent $line] == $depth && [string match "if *" [string trim $line]]} {
          break
        }
      }
    }
    set found [linsert $found 0 [list $file [expr {$at + 1}]]]
  }
  return $found
}

# The constraint files' lines that led to this call, outermost first
proc ::handoff::sites {} {
  set found {}
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match */constraints/* /[dict get $frame file]]} {
      set file [dict get $frame file]
      set number [dict get $frame line]
      lappend found {*}[enclosing $file $number] [list $file $number]
    }
  }
  return $found
}

# Object handles of the timer
proc ::handoff::is_object {word} {
  regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word
}

proc ::handoff::is_objects {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach word $value {
    if {![is_object $word]} {
      return 0
    }
  }
  return 1
}

# Write a list of objects by name, one query a kind
proc ::handoff::by_name {objects} {
  set kinds {}
  foreach object $objects {
    regexp {_p_([A-Za-z]+)$} $object -> kind
    switch $kind {
      Port { dict lappend kinds get_ports [get_full_name $object] }
      Pin { dict lappend kinds get_pins [get_full_name $object] }
      Instance { dict lappend kinds get_cells [get_full_name $object] }
      Net { dict lappend kinds get_nets [get_full_name $object] }
      Clock { dict lappend kinds get_clocks [get_name $object] }
      LibertyCell { dict lappend kinds get_lib_cells [get_name [$object liberty_library]]/[get_name $object] }
      default { error "sdc: no way to name a $kind object" }
    }
  }
  set queries {}
  dict for {query names} $kinds {
    if {[regexp {[\s{}]} [join $names ""]]} {
      error "sdc: a name holds a space or a brace: $names"
    }
    lappend queries "\[$query {[join $names]}\]"
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries]\]"
}

# Write a list of objects as the queries that found them
# A list that several queries made together is split into their results,
# and what no query made is written by name.
proc ::handoff::objects_text {objects} {
  variable queries
  if {[dict exists $queries $objects]} {
    return [dict get $queries $objects]
  }
  set parts {}
  set at 0
  set count [llength $objects]
  while {$at < $count} {
    set best {}
    dict for {value text} $queries {
      set length [llength $value]
      if {$length > [llength $best] && $at + $length <= $count
          && [lrange $objects $at [expr {$at + $length - 1}]] eq $value} {
        set best $value
      }
    }
    if {![llength $best]} {
      lappend parts [by_name [lrange $objects $at end]]
      break
    }
    lappend parts [dict get $queries $best]
    incr at [llength $best]
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts]\]"
}

proc ::handoff::word_text {word} {
  if {[is_objects $word]} {
    return [objects_text $word]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.10g $word]
  }
  return [list $word]
}

proc ::handoff::command_text {name arguments} {
  join [concat [list $name] [lmap word $arguments {word_text $word}]]
}

proc ::handoff::query_text {name arguments} {
  return "\[[command_text $name $arguments]\]"
}

# Read the registers that sign-off counted the port delays from
# Sign-off counts each clock's port delays from the register nearest its
# mean clock arrival, which it finds anew at each corner on its own
# extraction. This file is for one corner, and takes that corner's
# register of each clock from the constraints as sign-off's timer held
# them, so that every port path times as in sign-off.
set ::handoff::references {}
set references_file $::env(FLOW_REFERENCES)
set channel [open $references_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line] || ![string match "*-reference_pin *" $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{?([^\]\}\s]+)\}?\]} $line -> clock]
      || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "sdc: $references_file: line not understood: $line"
  }
  if {[dict exists $::handoff::references $clock] && [dict get $::handoff::references $clock] ne $pin} {
    error "sdc: $references_file counts $clock from [dict get $::handoff::references $clock] and from $pin"
  }
  dict set ::handoff::references $clock $pin
}
close $channel
if {![dict size $::handoff::references]} {
  error "sdc: $references_file names no reference register"
}

# Count a port delay from sign-off's register of its clock at this corner
proc ::handoff::referenced {name arguments} {
  variable used
  set at [lsearch -exact $arguments -reference_pin]
  if {$name ni {set_input_delay set_output_delay} || $at < 0} {
    return $arguments
  }
  set clock [get_name [get_clocks [lindex $arguments [lsearch -exact $arguments -clock]+1]]]
  if {![dict exists $::handoff::references $clock]} {
    error "sdc: $::references_file names no reference register of $clock"
  }
  set pin [dict get $::handoff::references $clock]
  dict set used $clock $pin
  lreplace $arguments $at+1 $at+1 [get_pins $pin]
}

# Record each constraint that the files set, with the lines that set it
# Only calls from the files' own level count, and none made while a
# constraint is being set, so that the helper's and the timer's inner calls
# are left out.
proc ::handoff::wrap_constraint {name} {
  rename ::$name ::handoff::real_$name
  proc ::$name {args} [format {
    if {[info level] > 1 || $::handoff::inside || $::handoff::done} {
      return [uplevel 1 [list ::handoff::real_%1$s {*}$args]]
    }
    set args [::handoff::referenced %1$s $args]
    lappend ::handoff::calls [list %1$s [::handoff::sites] $args]
    set ::handoff::inside 1
    catch {uplevel 1 [list ::handoff::real_%1$s {*}$args]} result options
    set ::handoff::inside 0
    return -options $options $result
  } $name]
}

# Remember the text of each query that the files make
proc ::handoff::wrap_query {name} {
  rename ::$name ::handoff::real_$name
  proc ::$name {args} [format {
    set result [uplevel 1 [list ::handoff::real_%1$s {*}$args]]
    if {[info level] == 1 && !$::handoff::inside && [::handoff::is_objects $result]} {
      if {!$::handoff::done && ![dict exists $::handoff::queries $result]} {
        dict set ::handoff::queries $result [::handoff::query_text %1$s $args]
      }
    }
    return $result
  } $name]
}

foreach command $::handoff::commands {
  if {[info commands ::$command] ne ""} {
    ::handoff::wrap_constraint $command
  }
}
foreach command $::handoff::query_commands {
  ::handoff::wrap_query $command
}

# Refuse a command in the files that the wrappers do not see
# Every line is a comment, a Tcl control or set line, a switch case, or
# starts with a command that is recorded or a query.
set allowed [concat $::handoff::commands $::handoff::query_commands {set if switch for foreach source incr lappend}]
foreach file [lsort -unique [concat [glob $constraints/${level}*.sdc] [list $mode_sdc]]] {
  set number 0
  set continued 0
  foreach line [::handoff::lines $file] {
    incr number
    set trimmed [string trim $line]
    set follows $continued
    set continued [expr {[string index $trimmed end] eq "\\"}]
    if {$follows || $trimmed eq "" || [string index $trimmed 0] eq "#"
        || [regexp {^\}( else(if .*)? \{)?$} $trimmed] || [regexp {^[\w -]+ \{$} $trimmed]} {
      continue
    }
    if {[lindex [split $trimmed " "] 0] ni $allowed} {
      error "sdc: $file:$number: line not understood: $trimmed"
    }
  }
}

# Read the mode's constraints as sign-off does
uplevel #0 [list source $mode_sdc]
set ::handoff::done 1
puts "sdc: $mode_sdc read, [llength $::handoff::calls] constraints"
dict for {clock pin} $::handoff::used {
  puts "sdc: $clock port delays count from $pin"
}

# Write the constraints as the timer holds them, for the comparison
write_sdc -no_timestamp -digits 6 $::env(FLOW_READ_SDC)

# Keep the mode file's own notes below its title
set notes {}
set lines [::handoff::lines $mode_sdc]
for {set at 1} {$at < [llength $lines]} {incr at} {
  set trimmed [string trim [lindex $lines $at]]
  if {[string index $trimmed 0] eq "#"} {
    lappend notes $trimmed
  } elseif {$trimmed ne "" || [llength $notes]} {
    break
  }
}

# Write the flat file
set file [open $output.tmp w]
set title [string trimleft [lindex $lines 0] "# "]
puts $file "# $title, flat hand-off constraints"
set final_folder build/$level
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) ne ""} {
  set final_folder [file dirname $::env(CHECK_FINAL)]
}
puts $file "# Generated by flow/handoff/sdc.tcl (make handoff) from $mode_sdc on $final_folder/[file tail $::env(FLOW_INPUT)]."
puts $file "# Times are in ps and capacitances in fF, the kit's Liberty units. This file is for the"
puts $file "# $corners corner: each clock's port delays count from the register clock pin that sign-off"
puts $file "# counted them from at $corners, the one nearest the mean clock arrival there."
dict for {clock pin} $::handoff::used {
  puts $file "#   $clock: $pin"
}
if {[llength $notes]} {
  puts $file ""
  puts $file [join $notes \n]
}
set written {}
set unexplained 0
set after_command 1
foreach call $::handoff::calls {
  lassign $call name sites arguments
  set explained 0
  foreach site $sites {
    set block [::handoff::comment_above {*}$site]
    if {![llength $block]} {
      continue
    }
    set explained 1
    lassign $block key comment
    if {$key ni $written} {
      lappend written $key
      if {$after_command} {
        puts $file ""
      }
      puts $file [join $comment \n]
      set after_command 0
    }
  }
  if {$name in $::handoff::exceptions && !$explained} {
    puts "sdc: FAIL $name at [lindex $sites end] has no written reason"
    incr unexplained
  }
  puts $file [::handoff::command_text $name $arguments]
  set after_command 1
}
close $file
if {$unexplained} {
  error "sdc: $unexplained exceptions without a written reason"
}
file rename -force $output.tmp $output
puts "sdc: wrote $output"
