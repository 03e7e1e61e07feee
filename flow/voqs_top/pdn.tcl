# Top power grid

source flow/common/open.tcl
source flow/voqs_top/settings.tcl

read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Give M8 and M9 resistance
# The platform leaves them at zero, which stops the grid analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M5 and M6 out of the channels while the grid is built
# The slices already block those layers over themselves, so these bars leave
# the M5 and M6 straps in the spine alone.
set slice_master [[ord::get_db] findMaster voqs_slice]
set spine_bottom 1e9
set spine_top -1e9
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voqs_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set core [$block getCoreArea]

# Stop the bars two rows short of the spine
# The spine's outer rails lie on the slices' edges, and their M2 to M5 vias
# need the M5 straps to reach a little past the rail into the channel.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set bars {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  foreach {bottom top} [list [$core yMin] [expr {$spine_bottom - $reach}] \
                          [expr {$spine_top + $reach}] [$core yMax]] {
    foreach name {M5 M6} {
      lappend bars [odb::dbObstruction_create $block [$tech findLayer $name] \
        [lindex $west 1] $bottom [lindex $east 0] $top]
    }
  }
}

# Keep the spine's M5 straps back from the slices' pins
# The pins on the port edge take their wires on M5 straight down into the
# slice, and a strap that ends on the edge above a pin shuts it in. The bars
# cover only the pin span, so the rails there still reach the straps beside.
set pin_left 1e9
set pin_right -1e9
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_left [expr {min($pin_left, [$box xMin])}]
  set pin_right [expr {max($pin_right, [$box xMax])}]
}
set pin_reach [expr {round($pin_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set x [[$inst getBBox] xMin]
  if {[$inst getOrient] eq "R0"} {
    set edge_box [list $spine_bottom [expr {$spine_bottom + $pin_reach}]]
  } else {
    set edge_box [list [expr {$spine_top - $pin_reach}] $spine_top]
  }
  lappend bars [odb::dbObstruction_create $block [$tech findLayer M5] \
    [expr {$x + $pin_left - $pin_reach}] [lindex $edge_box 0] \
    [expr {$x + $pin_right + $pin_reach}] [lindex $edge_box 1]]
}

# Spine and die grid
# M1 and M2 rails run on the spine rows and M5 and M6 straps over the spine.
# M7 crosses the whole die and lands on the slices' M6 straps, and the wide
# M8 and M9 mesh spreads the bump current. The M9 straps are the supply pins
# under the bumps. M8 and M9 take the layers' widest strap, 2.0 um, at the
# closest pitch that wide spacing allows, because the mesh carries most of
# the drop: at 1.6 um every 8 um the top dropped 4.4% at 806 mW, and 3.1% at
# 2.0 um every 6 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Join the layers
# Vias above M6 take a wider cut pitch than the default arrays, which break
# the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land M7 on the slices' supply pins
define_pdn_grid -name slices -macro -cells {voqs_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach bar $bars {
  odb::dbObstruction_destroy $bar
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
