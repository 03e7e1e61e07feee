# Slice floorplan

source flow/common/open.tcl
source flow/voqs_slice/settings.tcl

read_verilog $::env(FLOW_INPUT)
link_design $top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set center      [expr {($core_left + $core_right) / 2}]
set site_width  0.054
set row_height  0.27

# Find the register files by their place in the hierarchy
# Each pipeline has two record banks and the shaper in its outer column, and
# heads with tails and the links in its inner column.
proc macro_role {name} {
  foreach role {record shaper head link} {
    if {[string match -nocase "*${role}*" $name]} {
      return $role
    }
  }
  error "register file $name matches no role"
}

proc macro_pipeline {name} {
  if {![regexp {pipeline\D{0,3}([0-9]+)} $name -> pipeline]} {
    error "register file $name names no pipeline"
  }
  return $pipeline
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pipeline [macro_pipeline $name]
  set column [expr {[macro_role $name] in {record shaper} ? "outer" : "inner"}]
  lappend columns($pipeline,$column) $inst
}

# Order each column from the bottom: records before the shaper, heads before links
proc column_rank {inst} {
  lsearch {record head link shaper} [macro_role [$inst getName]]
}

# Stack one column from the core's bottom edge
# Pins lie on the macro's west edge in R0, so MY turns them east.
proc stack_column {insts x orientation} {
  set y $::core_bottom
  foreach inst [lsort -command {apply {{a b} {expr {[column_rank $a] - [column_rank $b]}}}} $insts] {
    set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orientation"
    set y [expr {ceil(($y + $height + $::macro_gap) / $::row_height) * $::row_height}]
  }
}

if {[lsort [array names columns]] ne {0,inner 0,outer 1,inner 1,outer}} {
  error "expected two pipelines of two macro columns, found [lsort [array names columns]]"
}
set macro_width [expr {double([[[lindex $columns(0,outer) 0] getMaster] getWidth]) / $dbu}]
set inner_west [expr {floor(($center - $macro_width - $inner_column_gap) / $site_width) * $site_width}]
set inner_east [expr {ceil($center / $site_width) * $site_width}]
set outer_east [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]

# Move the east column onto an M5 track
# Its pins sit on its west edge, and with a track inside that edge the pin
# vias come within the end-of-line keep-out of the macro's own M4 rails: on
# a 92.07 um column the router left 600 violations there.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set site_dbu [expr {round($site_width * $dbu)}]
set east_dbu [expr {round($outer_east * $dbu)}]
while {($east_dbu - $m5_origin) % $m5_pitch != 0} {
  set east_dbu [expr {$east_dbu - $site_dbu}]
}
set outer_east [expr {double($east_dbu) / $dbu}]

# Place the west pipeline with its pins facing east, then the east one
stack_column $columns(0,outer) $core_left MY
stack_column $columns(0,inner) $inner_west R0
stack_column $columns(1,inner) $inner_east MY
stack_column $columns(1,outer) $outer_east R0

# Taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins in the middle of the north edge
set pin_start [expr {($die_width - $pin_span) / 2}]
set pin_end   [expr {($die_width + $pin_span) / 2}]
place_pins -hor_layers M4 -ver_layers $pin_layers \
  -exclude left:* -exclude right:* -exclude bottom:* \
  -exclude top:0-$pin_start -exclude top:$pin_end-$die_width

report_design_area
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
