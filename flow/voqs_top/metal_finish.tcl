# Metal-only change of release 1.2: final views

source flow/common/open.tcl
source flow/voqs_top/settings.tcl
source flow/common/reports.tcl

read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Keep again what the base kept
# A DEF holds no dont_touch marks, and the spare cells and REVISION ties
# must stay kept for later changes.
set channel [open $reports/eco_kept.txt]
set kept 0
foreach line [split [read $channel] \n] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } elseif {$kind eq "net"} {
    set object [$block findNet $name]
  } else {
    continue
  }
  if {$object eq "NULL"} {
    puts "metal-finish: FAIL kept $kind $name is not in $::env(FLOW_INPUT)"
    exit 1
  }
  $object setDoNotTouch 1
  incr kept
}
close $channel
puts "metal-finish: $kept cells and nets kept again"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Check the placement and the wiring
check_placement
detailed_route -check_only -output_drc $reports/13_eco_drc.rpt
source $::env(FLOW_ROUTER_TCL)
set opens [wiring_faults]
if {$opens} {
  puts "metal-finish: FAIL $opens wiring faults"
  exit 1
}

# Write the database, layout and netlist
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# Extract the wires and write their parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
stage_reports 13_eco
