# Top placement

source flow/common/open.tcl
source flow/voqs_top/settings.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the shift clock cells as they are
# The delay chains set the stagger of the shift groups, and in this mode
# the timer sees them and the group muxes as data paths that repair would
# remove or resize.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_test_controller.u_delay_* [$inst getName]]
      || [string match u_test_controller.*_mux.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Hold each column's stage under its slices' pins
# The stages split the lanes and controls that run the length of the spine,
# so they only help where they stand: between the two slices of their
# column, under the middle of the port edge where the pins are.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows_bottom [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set rows_top [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMax}]] end]
set spine_middle [expr {($rows_bottom + $rows_top) / 2}]
set slice_boxes [lsort -integer -index 0 -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "voqs_slice" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}
}]]
for {set column 0} {$column < [llength $slice_boxes]} {incr column} {
  lassign [lindex $slice_boxes $column] slice_left slice_right
  set middle [expr {($slice_left + $slice_right) / 2}]
  set half_width [expr {round($stage_region_width * $dbu / 2)}]
  set half_height [expr {round($stage_region_height * $dbu / 2)}]
  set region [odb::dbRegion_create $block column_$column]
  odb::dbBox_create $region [expr {$middle - $half_width}] [expr {$spine_middle - $half_height}] \
    [expr {$middle + $half_width}] [expr {$spine_middle + $half_height}]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_column\[$column\]." $name] == 0} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "place: no stage cells found for column $column"
  }
  puts [format "place: column %d stage of %d cells in x %.1f to %.1f um" $column $members \
    [expr {($middle - $half_width) / double($dbu)}] [expr {($middle + $half_width) / double($dbu)}]]
}

# Global placement, timed
# The cells may stand only on the spine rows, so the density is the share of
# the spine that a crowd of them may fill.
global_placement -timing_driven -density $place_density

# Add the spare cell clusters ahead of legalization
source flow/common/spare_cells.tcl
estimate_parasitics -placement

# Repair slew, load and wire length, then legalize
# The lanes from the port registers run up to 370 um to the far column.
repair_design
detailed_placement
improve_placement

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup

# Give spare slack back as slower threshold flavours
# Setup repair reaches for SLVT first, and the level may hold at most 25%
# of its cells in that flavour.
repair_timing -recover_power 100
detailed_placement
check_placement

# Reports
set reports $::env(FLOW_BUILD)/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -corner SS -format full_clock_expanded \
  > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner FF > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
