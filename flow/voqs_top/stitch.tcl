# Top scan chains

source flow/common/open.tcl
source flow/common/scan_chain.tcl
source flow/voqs_top/settings.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Collect the slices' chain ends
# Chain i runs from scan_in[i] through chain i mod 2 of slice i/2, then
# through a segment of the top's registers to scan_out[i]. The top's
# registers are in shift group 0, so every chain crosses from its slice's
# group into group 0 or stays in group 0.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set slice [$block findInst "g_slice\\\[[expr {$chain / 2}]\\\].u_slice"]
  if {$slice eq "NULL"} {
    error "stitch: no slice for chain $chain"
  }
  set slice_out [$slice findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set net [$slice_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block slice_scan_out$chain]
    $slice_out connect $net
  } elseif {[llength [$net getITerms]] > 1 || [$net getBTermCount] > 0} {
    error "stitch: [$slice getName] scan_out[expr {$chain % 2}] already drives [$net getName]"
  }
  lassign [$slice_out getAvgXY] found x y
  lappend chains [list $chain $net [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Collect the top's scan flops where they stand, spares left out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[box_center [$inst getBBox]]]
  }
}
set total [llength $flops]
if {$total < 32} {
  error "stitch: only $total scan flops found"
}

# Cut the flops into one strip a chain, west to east
# Strips hold equal counts and go to the chains in the order of their
# slice pins along the spine, so each segment starts near its slice.
set flops [lsort -real -index 1 $flops]
set chains [lsort -real -index 2 $chains]
set strips {}
set start 0
for {set index 0} {$index < 16} {incr index} {
  set end [expr {($index + 1) * $total / 16}]
  lappend strips [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# Move the last core register that is no synchronizer stage to the chain end
# scan_out is timed against clk in every mode, so a fab_clk register at the
# end of a chain is a crossing into the port, and a synchronizer's first
# stage there takes a path from the port.
proc end_on_core_register {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 0]
    set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {![string match *sync* [$inst getName]] && "clk" in $clocks} {
      set flop [lindex $order $index]
      return [linsert [lreplace $order $index $index] end $flop]
    }
  }
  error "stitch: no core register can end the chain"
}

set chain_report [open $::env(FLOW_BUILD)/reports/6_stitch_chains.txt w]
puts $chain_report "chain position flop x_um y_um inverted"
set ties {}
foreach item $chains strip $strips {
  lassign $item chain slice_net slice_x slice_y
  set out_port scan_out\[$chain\]

  # Order the strip from the slice pin toward scan_out
  lassign [band_order $strip $scan_band_width] bands order
  set order [orient_order $order [list $slice_x $slice_y] [port_center $out_port]]
  set order [end_on_core_register $order]

  set last [link_flops $slice_net $order $chain_report $chain]
  lappend ties [drive_port $out_port $last]

  set first [lindex $order 0]
  puts [format "stitch: chain %2d, slice pin at %.1f %.1f, %d flops in %d bands from %s to %s" \
    $chain $slice_x $slice_y [llength $order] $bands [[lindex $first 0] getName] \
    [[lindex $order end 0] getName]]
}
close $chain_report
remove_idle_ties $ties
global_connect

# Repair the loads that the chains added, then legalize the new buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report the scan enable tree
# Count the buffer levels between the scan_en port and the farthest scan
# enable pin, and the pins on the widest net of the tree.
set level 0
set widest 0
set pins 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
  if {[llength $next] > 0} {
    incr level
  }
}
puts "stitch: scan_en reaches $pins pins through $level buffer levels, at most $widest loads a net"

# Reports
set reports $::env(FLOW_BUILD)/reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_stitch_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
