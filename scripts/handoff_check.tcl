# Integrator load of the hand-off views

set level $::env(FLOW_LEVEL)
set part $::env(CHECK_PART)
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set label [string trim "$part $check_corner"]
set platform $::env(FLOW_PLATFORM)
set handoff $::env(CHECK_HANDOFF)
set out $::env(CHECK_OUT)
set signoff $::env(CHECK_SIGNOFF)
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
file mkdir $out

set failures 0
proc say {text} {
  puts "handoff-check: $::label $text"
}
proc fail {text} {
  say "FAIL $text"
  incr ::failures
}
proc stop {text} {
  fail $text
  say "FAIL, $::failures faults"
  exit 1
}
proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing $path"
  }
  return $path
}

# Run a timer command and return what it printed
# A Tcl error ends the check.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "[lindex $command 0]: [lindex [split $message \n] 0]"
  }
  return $text
}

# Fail on each error and warning in a read, except those that a filter passes
proc judge_read {what text {passed {}}} {
  set warnings 0
  set allowed 0
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR) } $line]} {
      continue
    }
    if {$passed ne "" && [{*}$passed $line]} {
      incr allowed
      continue
    }
    incr warnings
    fail "$what: $line"
  }
  return [list $warnings $allowed]
}

# Kit Liberty files carry warnings of their own, which sign-off reads alike
proc kit_warning {line} {
  expr {[string match {*WARNING*} $line] && ![string match *voqs_* $line]}
}

# The kit's three cell flavours share one site
proc site_warning {line} {
  string match {*ODB-0394*Duplicate site*} $line
}

# Exceptions to the slices' functional inputs, which the slice's model
# times only where its registers check them
proc slice_endpoint {line} {
  regexp {^\[WARNING STA-1551\] .*'g_slice\[\d+\]\.u_slice/[^']*'} $line
}

# Kit Liberty of one corner
# The sequential cells come from run-time copies whose clock gates pass the
# clock whatever their enables, because the timer passes no edge through
# an arc with a condition.
proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $::env(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Worst slack of the paths that a report_checks selection finds
# Returns {slack_ns startpoint endpoint}, or {} where none is timed.
proc worst {args} {
  sta::redirect_string_begin
  set failed [catch {sta::find_timing_paths {*}$args -group_path_count 1} ends]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "find_timing_paths $args: [lindex [split $ends \n] 0]"
  }
  set found {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {abs($slack) > 1e10} {
      continue
    }
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $found
}

# Whether any path, timed or not, starts at a pin
proc any_path {pin} {
  sta::redirect_string_begin
  set failed [catch {sta::find_timing_paths -from $pin -unconstrained -group_path_count 1} ends]
  sta::redirect_string_end
  expr {!$failed && [llength $ends] > 0}
}

proc ps {ns} {
  format %.1f [expr {$ns * 1000.0}]
}

# Read sign-off's verdicts
set channel [open [need $signoff/report.json]]
set report [read $channel]
close $channel
proc signoff_items {pattern} {
  set items {}
  set expression [format {"name": "(%s)",\s*"status": "[^"]*",\s*"text": "([^"]*)"} $pattern]
  foreach {- name text} [regexp -all -inline $expression $::report] {
    dict set items $name $text
  }
  return $items
}
proc signoff_item {name} {
  set items [signoff_items [regsub -all {[^A-Za-z0-9_/]} $name {\\&}]]
  if {![dict size $items]} {
    stop "sign-off's report.json has no item $name"
  }
  lindex $items 1
}

# Find the spread of the port registers about the mean in sign-off
proc spread {mode corner} {
  set widest 0.0
  dict for {name text} [signoff_items "port_skew/$mode/$corner/\[^\"\]*"] {
    set widest [expr {max($widest, [lindex $text 0])}]
  }
  if {$widest == 0.0} {
    stop "sign-off's report.json has no port_skew items for $mode at $corner"
  }
  return $widest
}

# Judge a port path's slack against another timing of it
# The views may be more pessimistic than sign-off by any amount, and more
# optimistic by 1 ps at the most.
# The model check allows the port-register spread against the netlist,
# because the timing model gives every port register one clock arrival.
set tolerance 0.001
proc judged {line slack apart mode corner against} {
  set allowed [expr {$against eq "sign-off" ? $::tolerance : [spread $mode $corner]}]
  if {$slack < 0} {
    fail "$line, negative"
  } elseif {$apart > $allowed} {
    fail "$line, more optimistic than $against by more than [ps $allowed] ps"
  } else {
    say $line
  }
}

if {$part eq "macro"} {
  source scripts/handoff_check_macro.tcl
} else {
  source scripts/handoff_check_mode.tcl
}

if {$failures} {
  say "FAIL, $failures faults"
  exit 1
}
say PASS
