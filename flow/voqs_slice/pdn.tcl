# Slice power grid

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl

read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the row ends that face a register file
# Rows that stop short of the core edge end at a macro column's halo, and the
# clock buffers of the register files sit there.
set core [$block getCoreArea]
set row_starts {}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    lappend row_starts [expr {double([$box xMin]) / $dbu}]
  }
  if {[$box xMax] < [$core xMax]} {
    lappend row_ends [expr {double([$box xMax]) / $dbu}]
  }
}
set row_starts [lsort -unique -real $row_starts]
set row_ends [lsort -unique -real $row_ends]
puts "pdn: rows start at $row_starts and end at $row_ends beside the macros"

# Place the core strap pairs on those row ends
# A row end fed from one side only left the clock buffers there 2.5 mV down,
# so the offset is chosen that puts a whole pair closest inside every such end.
# The pitch is one at which a single offset serves all four ends.
set core_left [expr {double([$core xMin]) / $dbu}]
set pair_width [expr {2 * $core_strap_width + $core_strap_spacing}]
set best_gap 1e9
for {set step 0} {$step * 0.004 < $core_strap_pitch} {incr step} {
  set first [expr {$core_left + $step * 0.004}]
  set gap 0
  foreach start $row_starts {
    set left [expr {$first + ceil(($start + $strap_end_clearance - $first) / $core_strap_pitch) * $core_strap_pitch}]
    set gap [expr {max($gap, $left - $start)}]
  }
  foreach end $row_ends {
    set left [expr {$first + floor(($end - $strap_end_clearance - $pair_width - $first) / $core_strap_pitch) * $core_strap_pitch}]
    set gap [expr {max($gap, $end - $left - $pair_width)}]
  }
  if {$gap < $best_gap} {
    set best_gap $gap
    set core_strap_offset [expr {$step * 0.004 + $core_strap_width / 2}]
  }
}
puts [format "pdn: core M5 pairs every %.3f um from offset %.3f, within %.3f um of every row end" \
  $core_strap_pitch $core_strap_offset $best_gap]

# Core grid
# M1 and M2 follow the rows, M5 straps run over the cells, and the M6 straps
# are the block's supply pins, where the level above lands. The M5 to M6 vias
# get an 80 nm cut pitch, because pdngen's default arrays put cuts 34 nm
# apart and the deck's via spacing asks for 45.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.08}

# Centre the register files' strap pairs
# The core straps stop at each macro, and pairs of its own are centred on it,
# so every M4 rail is reached at its middle and on both sides. The outermost
# pairs stay clear of the pin edge and of the rail ends.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_half [expr {double([[$inst getMaster] getWidth]) / $dbu / 2}]
    break
  }
}
set pair_half [expr {$macro_strap_width + $macro_strap_spacing / 2}]
set side_pairs [expr {int(floor(($macro_half - $macro_strap_edge_clearance - $pair_half) / $macro_strap_pitch))}]
set macro_strap_offset [expr {$macro_half - ($macro_strap_width + $macro_strap_spacing) / 2 \
  - $side_pairs * $macro_strap_pitch}]
puts [format "pdn: %d M5 pairs over each register file from offset %.3f" \
  [expr {2 * $side_pairs + 1}] $macro_strap_offset]

# Register file rails
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY}
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.08 0.08}

pdngen

# Split the register file via pads
# pdngen pads each M4 to M5 via out to the whole 0.096 um rail, and rule
# M4.W.3 forbids an M4 width that is an even multiple of the 0.024 um minimum.
# The via's two cuts move to the rail's outer tracks, each on a pad one track
# high that stays inside the rail and on the M4 grid. The pads overhang the
# strap by 0.011 um, the V4 enclosure that the manual asks for on two
# opposite sides.
set tech [ord::get_db_tech]
set strap_half [expr {$macro_strap_width / 2}]
set pad_half [expr {$strap_half + 0.011}]
set rail_via [odb::dbVia_create $block via45_rail_pads]
foreach {layer half low high} [list \
  M4 $pad_half -0.048 -0.024  M4 $pad_half 0.024 0.048 \
  V4 $strap_half -0.048 -0.024  V4 $strap_half 0.024 0.048 \
  M5 $strap_half -0.048 0.048] {
  odb::dbBox_create $rail_via [$tech findLayer $layer] [expr {round(-$half * $dbu)}] \
    [expr {round($low * $dbu)}] [expr {round($half * $dbu)}] [expr {round($high * $dbu)}]
}

# Swap the rail vias
set rail_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      set rule [$via getViaGenerateRule]
      if {$rule ne "NULL" && [$rule getName] eq "M5_M4widePWR0p864"} {
        lappend rail_vias [list $swire $sbox]
      }
    }
  }
}
foreach entry $rail_vias {
  lassign $entry swire sbox
  lassign [$sbox getViaXY] x y
  set shape [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $rail_via $x $y $shape
}
puts "pdn: [llength $rail_vias] register file vias split onto two M4 pads"

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
