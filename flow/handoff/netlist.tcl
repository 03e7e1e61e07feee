# Final netlist without physical-only cells

source flow/common/open.tcl

read_db $::env(FLOW_INPUT)

# Collect fill, decap, taps and end caps by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# Count what stays and fail on a cell without a timing view
set removed 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    incr removed
    continue
  }
  incr kept
  if {![info exists viewed($master)]} {
    if {[get_lib_cells -quiet */$master] eq ""} {
      error "netlist: $master ([$inst getName]) has no timing view"
    }
    set viewed($master) 1
  }
}

write_verilog -remove_cells $physical $::env(FLOW_OUTPUT)
puts "netlist: wrote $::env(FLOW_OUTPUT), $kept cells, $removed physical-only cells left out"
