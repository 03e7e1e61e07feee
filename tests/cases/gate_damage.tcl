# Damaged slice layout for the flow gate

source flow/common/open.tcl

set source_build build/voqs_slice
set case_build $::env(FLOW_BUILD)
file mkdir $case_build/reports $case_build/logs
read_db $source_build/12_finish.odb
set block [ord::get_db_block]

# Pick routed two-pin nets between standard cells
set two_pin {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] == 2 && [$net getBTermCount] == 0
      && [$net getWire] ne "NULL"} {
    lappend two_pin $net
    if {[llength $two_pin] == 2} {
      break
    }
  }
}

# Drop the wires of one net
set unrouted [lindex $two_pin 0]
odb::dbWire_destroy [$unrouted getWire]
puts "case: unrouted [$unrouted getName]"

# Move the load of another net, so its wires end short of the pin
set partial [lindex $two_pin 1]
foreach iterm [$partial getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
  }
}
lassign [$load getLocation] x y
$load setLocation [expr {$x + 5400}] $y
puts "case: partly routed [$partial getName], load [$load getName] moved 5.4 um"

# Move one macro onto another, half a track off, and one out of the die
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 2}] [expr {$y + 10001}]
[lindex $macros 2] setPlacementStatus PLACED
[lindex $macros 2] setLocation -5000 $y
puts "case: [[lindex $macros 1] getName] moved onto [[lindex $macros 0] getName]"
puts "case: [[lindex $macros 2] getName] moved out of the die"

# Take one cell off the ground net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "GROUND"} {
        $iterm disconnect
        puts "case: [$inst getName] [[$iterm getMTerm] getName] disconnected"
      }
    }
    break
  }
}

write_db $case_build/12_finish.odb
file copy -force $source_build/12_finish.spef $case_build/12_finish.spef

# Router reports: one marker after the route, and an ECO log cut short
set report [open $case_build/reports/9_route_drc.rpt w]
puts $report "violation type: Short"
puts $report "\tsrcs: net_a net_b"
puts $report "\tbbox = ( 10.0, 10.0 ) - ( 10.1, 10.1 ) on Layer M2"
close $report
close [open $case_build/reports/11_eco_drc.rpt w]
file copy -force $source_build/logs/9_route.log $case_build/logs/9_route.log
set log [open $case_build/logs/11_eco.log w]
puts $log "detailed route started"
close $log
