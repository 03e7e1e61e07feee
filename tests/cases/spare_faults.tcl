# Damaged inputs of the spare check

set fault $::env(SPARE_FAULT)

# Leave the first used spare out of a metal change's list
# The copy is a list, not a database: the spare stays connected in the
# layout, as when a change uses a spare that its list forgets.
if {$fault eq "unlisted-spare"} {
  set channel [open $::env(SPARES_USED)]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set index [lsearch -regexp $lines {^\s*spare\s}]
  if {$index < 0} {
    error "case: $::env(SPARES_USED) lists no used spare"
  }
  set removed [lindex [regexp -all -inline {\S+} [lindex $lines $index]] 1]
  set channel [open $::env(FLOW_OUTPUT) w]
  puts $channel [join [lreplace $lines $index $index] \n]
  close $channel
  puts "case: $fault, $removed left out of $::env(SPARES_USED), written to $::env(FLOW_OUTPUT)"
  exit 0
}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Free a spare for editing
proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "case: no $name in $::env(FLOW_INPUT)"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch $fault {
  missing-kind {
    # Remove both NAND2 of cluster 3
    foreach index {0 1} {
      odb::dbInst_destroy [spare spare_c03_nand2_$index]
    }
  }
  driven-output {
    # Drive a spare inverter from a spare NOR2, as a half-done metal change would
    set inverter [spare spare_c05_inv_x2_0]
    set nor [spare spare_c05_nor2_0]
    set input [$inverter findITerm A]
    $input disconnect
    set net [odb::dbNet_create $block case_spare_link]
    [$nor findITerm Y] connect $net
    $input connect $net
    $inverter setDoNotTouch 1
    $nor setDoNotTouch 1
  }
  open-input {
    # Leave a spare flop's scan input open
    [[spare spare_c07_sdfh_1] findITerm SI] disconnect
  }
  lost-cluster {
    # Remove the corner cluster 0 whole
    # An inner cluster's cells stay within reach of its neighbours.
    foreach inst [$block getInsts] {
      if {[string match spare_c00_* [$inst getName]]} {
        odb::dbInst_destroy [spare [$inst getName]]
      }
    }
  }
  lone-revision-tie {
    # Leave the revision bits that read 1 without a spare of the other value
    # At the top every spare TIELO beside the register goes, because the
    # bits stand close enough to share their spares. The slice has no
    # revision register, so a tie is added there without one.
    set opposites [lmap inst [$block getInsts] {
      expr {[string match spare_rev*_tielo [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $opposites]} {
      foreach inst $opposites {
        odb::dbInst_destroy [spare [$inst getName]]
      }
    } else {
      set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master {u_register_block.u_revision.g_bit\[0\].u_tie.g_high.u_cell}]
      $inst setLocation {*}[[$block findInst spare_c01_inv_x2_0] getLocation]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
  }
  wrong-revision {
    # Flip one revision bit
    # The net that bit 0's tie drives moves onto the spare tie of the other
    # value beside it, so the register reads one bit off what its package gives.
    set ties [lmap inst [$block getInsts] {
      expr {[regexp {u_revision\.g_bit\\?\[0\\?\]\..*u_cell$} [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $ties] != 1} {
      error "case: [llength $ties] revision ties of bit 0 in $::env(FLOW_INPUT)"
    }
    set tie [lindex $ties 0]
    set high [expr {[[$tie getMaster] getType] eq "CORE_TIEHIGH"}]
    set opposite [spare spare_rev0_[expr {$high ? "tielo" : "tiehi"}]]
    $tie setDoNotTouch 0
    set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    $net setDoNotTouch 0
    $output disconnect
    set pin [$opposite findITerm [expr {$high ? "L" : "H"}]]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    $tie setDoNotTouch 1
    $opposite setDoNotTouch 1
    $net setDoNotTouch 1
    puts "case: $fault, [$net getName] moved from [$tie getName] to [$opposite getName]"
  }
  default {
    error "case: no fault named $fault"
  }
}

write_db $::env(FLOW_OUTPUT)
puts "case: $fault written to $::env(FLOW_OUTPUT)"
