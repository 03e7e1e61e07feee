# Scan enable structure

set ::env(FLOW_CORNER) SS
source flow/common/open.tcl

set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_INPUT)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "scan-enable: pass  $text"
  } else {
    puts "scan-enable: FAIL  $text"
    incr ::failures
  }
}

# Read the final database, or a netlist linked against the LEF views
if {![file exists $layout]} {
  puts "scan-enable: FAIL  no layout at $layout"
  exit 1
}
if {[file extension $layout] eq ".v"} {
  read_verilog $layout
  link_design $top
} else {
  read_db $layout
}
set block [ord::get_db_block]
puts "scan-enable: $level from $layout, [llength [$block getInsts]] instances"

# Classify each master once by its timing view
proc kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind block
  } elseif {$lib_cell eq ""} {
    set kind none
  } elseif {[get_property $lib_cell is_memory]} {
    set kind block
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind register
  } elseif {[get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE} $name]} {
    set kind tie
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

# Signal drivers of a net, ports and cell outputs
proc drivers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Trace a net back to its source through buffers and inverters
# Returns "port NAME BUFFERS INVERTERS" or a fault. Repair builds parts of
# the tree from inverter pairs, which keep the polarity, so inverters are
# counted rather than refused. A net's answer is kept, since the tree is
# shared by thousands of pins.
proc source_of {net} {
  set name [$net getName]
  if {[info exists ::sources($name)]} {
    return $::sources($name)
  }
  set found [drivers $net]
  if {[llength $found] != 1} {
    set answer [list fault "net $name has [llength $found] drivers"]
  } elseif {[string match *dbBTerm* [lindex $found 0]]} {
    set answer [list port [[lindex $found 0] getName] 0 0]
  } else {
    set inst [[lindex $found 0] getInst]
    set master [$inst getMaster]
    set kind [kind $master]
    set cell "[$inst getName] ([$master getName])"
    if {$kind ni {buffer inverter}} {
      set answer [list fault "$kind $cell"]
    } else {
      set answer [list fault "$kind $cell has no driven input"]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set answer [source_of [$input getNet]]
          if {[lindex $answer 0] eq "port"} {
            set position [expr {$kind eq "buffer" ? 2 : 3}]
            lset answer $position [expr {[lindex $answer $position] + 1}]
          }
        }
      }
    }
  }
  set ::sources($name) $answer
  return $answer
}

# Scan enable pins of the scan flops and clock gates, and of the slices at the top
# The shift constraints cut the paths into a gate's enable, which holds only
# where scan_en drives the gate's test enable. Spare flops have their enable
# tied low and are counted apart.
set sinks {}
set slice_pins 0
set gate_pins 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* [$master getName]]} {
    lappend sinks [$inst findITerm SE]
  } elseif {[string match ICG* [$master getName]]} {
    lappend sinks [$inst findITerm SE]
    incr gate_pins
  } elseif {[$master getName] eq "voqs_slice"} {
    lappend sinks [$inst findITerm scan_en]
    incr slice_pins
  }
}

# Prove every such pin is driven from scan_en with its own polarity
set exceptions {}
set deepest 0
set paired 0
foreach iterm $sinks {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend exceptions "$pin unconnected"
    continue
  }
  lassign [source_of $net] origin port buffers inverters
  if {$origin ne "port"} {
    lappend exceptions "$pin: $port"
  } elseif {$port ne "scan_en"} {
    lappend exceptions "$pin: from port $port"
  } elseif {$inverters % 2} {
    lappend exceptions "$pin: inverted, $inverters inverters on the way"
  } else {
    set deepest [expr {max($deepest, $buffers + $inverters)}]
    if {$inverters} {
      incr paired
    }
  }
}
foreach line [lrange $exceptions 0 19] {
  puts "scan-enable:   $line"
}
if {[llength $exceptions] > 20} {
  puts "scan-enable:   and [expr {[llength $exceptions] - 20}] more"
}
verdict [expr {[llength $sinks] > 0 && [llength $exceptions] == 0}] \
  "$level: [llength $sinks] scan enable pins ($gate_pins of them clock gates'[expr {$slice_pins ? ", $slice_pins slice pins" : ""}], $spare_flops spare flops apart), [llength $exceptions] not driven from scan_en through buffers or inverter pairs, $paired through inverter pairs, at most $deepest cells deep"

# Name the other loads of the tree
# These are expected at the test controller, and are listed for review only.
set port [$block findBTerm scan_en]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set queue [list [$port getNet]]
  array set tree_loads {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[kind $master] in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {!([regexp {^(SDF|ICG)} [$master getName]] && $pin eq "SE")
                && !([$master getName] eq "voqs_slice" && $pin eq "scan_en")} {
        regsub {_ASAP7_75t_\w+$} [$master getName] {} family
        lappend tree_loads($family/$pin) [$inst getName]
      }
    }
  }
  foreach load [lsort [array names tree_loads]] {
    puts "scan-enable:   also drives [llength $tree_loads($load)] $load, such as [lindex $tree_loads($load) 0]"
  }
}

# Functional inputs of the slice reach only D pins of scan flops
# Their combinational fan-out is followed to the first register, macro or
# port. The shift constraints of the top take these pins out of timing,
# which holds only where nothing but a D pin captures them.
if {$level eq "voqs_slice"} {
  set input_count 0
  set unused 0
  array set endpoints {}
  array set reached {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
        || [regexp {^(clk|scan_en|test_mode|scan_in(\[\d+\])?)$} $port]} {
      continue
    }
    incr input_count
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      incr unused
      continue
    }
    set queue [list $net]
    array unset seen
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      if {$net eq "NULL" || [info exists seen($net)]} {
        continue
      }
      set seen($net) 1
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          lappend reached(output\ port\ [$other getName]) $port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [kind $master]
        set pin [[$iterm getMTerm] getName]
        if {$kind in {register block none}} {
          set endpoints($iterm) 1
          if {!([string match SDF* [$master getName]] && $pin eq "D")} {
            set key "$kind pin [$inst getName]/$pin ([$master getName])"
            lappend reached($key) $port
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set strays [lsort [array names reached]]
  foreach endpoint [lrange $strays 0 19] {
    set ports [lsort -unique $reached($endpoint)]
    set more [expr {[llength $ports] > 4 ? " and [expr {[llength $ports] - 4}] more" : ""}]
    puts "scan-enable:   $endpoint from [join [lrange $ports 0 3] {, }]$more"
  }
  if {[llength $strays] > 20} {
    puts "scan-enable:   and [expr {[llength $strays] - 20}] more"
  }
  set count [array size endpoints]
  verdict [expr {$input_count > 0 && $count > 0 && [llength $strays] == 0}] \
    "$level: $input_count functional inputs ($unused without a load) reach $count register and macro pins, [llength $strays] endpoints other than a scan flop's D pin"
}

if {$failures} {
  exit 1
}
