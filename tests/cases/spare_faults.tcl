# Damaged copies of a final database for the spare check

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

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
  default {
    error "case: no fault named $fault"
  }
}

write_db $::env(FLOW_OUTPUT)
puts "case: $fault written to $::env(FLOW_OUTPUT)"
