# Scan flop swap
# Every plain flop becomes the kit's scan flop of the same drive, with SE on
# scan_en and SI on its own D, so the function holds in either value of
# scan_en until the chains are stitched. DFFHQN and SDFH both drive QN alone,
# so no output changes polarity.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops to swap
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    lappend swaps $inst SDFHx${drive}_ASAP7_75t_$flavour
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}

# Replace each flop by its scan twin under the same name
set count 0
foreach {inst scan_master_name} $swaps {
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: the kit has no $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr count
}
puts "scan swap: $count flops replaced by scan flops"
