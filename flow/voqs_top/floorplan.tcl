# Top floorplan

source flow/common/open.tcl
source flow/voqs_top/settings.tcl

read_verilog $::env(FLOW_INPUT)
link_design $top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  expr {round($value * $::dbu)}
}

# Outline
set slice_master [[ord::get_db] findMaster voqs_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die_width [expr {2 * $margin + 4 * $slice_width + 3 * $channel}]
set die_height [expr {2 * $margin + 2 * $slice_height + $spine}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top [expr {$core_top - $slice_height}]
puts "floorplan: die $die_width x $die_height um, spine from y $spine_bottom to $spine_top"

# Place the slices
# Slice s stands in column s mod 4, so each column is one shift group. The
# top row is mirrored so that every port edge faces the spine. Columns are
# spread evenly over the core on a grid of 0.144 um, the common multiple of
# the M3 and M5 pitches, so the slices' pins on both layers stay on the
# top's tracks.
set track 0.144
set first_x [expr {ceil($core_left / $track) * $track}]
set last_x [expr {floor(($core_right - $slice_width) / $track) * $track}]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voqs_slice"} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "floorplan: no slice number in [$inst getName]"
  }
  set column [expr {$slice % 4}]
  set x [expr {$first_x + round($column * ($last_x - $first_x) / 3 / $track) * $track}]
  if {$slice < 4} {
    set y $core_bottom
    set orientation R0
  } else {
    set y $spine_top
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: slice $slice [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
  incr slices
}
if {$slices != 8} {
  error "floorplan: found $slices slices, expected 8"
}

# Block the process monitor's keep-out
# The square takes no wires on M1 to M7, and the spine bands above and below
# it take no cells, because the lanes to column 0 pass there.
set columns [lsort -real -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "voqs_slice" ? [[$inst getBBox] xMin] / double($dbu) : [continue]}
}]]
set keep_x [expr {([lindex $columns 0] + $slice_width + [lindex $columns 1]) / 2}]
set keep_y [expr {($spine_bottom + $spine_top) / 2}]
set keep_left [expr {$keep_x - $keepout_size / 2}]
set keep_right [expr {$keep_x + $keepout_size / 2}]
set keep_bottom [expr {$keep_y - $keepout_size / 2}]
set keep_top [expr {$keep_y + $keepout_size / 2}]
puts [format "floorplan: keep-out x %.3f to %.3f, y %.3f to %.3f" $keep_left $keep_right $keep_bottom $keep_top]
set cell_left [expr {$keep_left - $keepout_clearance}]
set cell_right [expr {$keep_right + $keepout_clearance}]
odb::dbBlockage_create $block [um $cell_left] [um $spine_bottom] [um $cell_right] [um $spine_top]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]
}

# Keep rows only in the spine, split at the keep-out
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$row_y < [um $spine_bottom] || $row_y + [$site getHeight] > [um $spine_top]} {
    continue
  }
  set west_sites [expr {([um $cell_left] - $row_x) / $site_width}]
  set east_x [expr {$row_x + int(ceil(double([um $cell_right] - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $site_width
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins
# The clock and reset sit at the centre of the north edge, the fabric pins
# west of them and the test pins east.
set center [expr {$die_width / 2}]
set north_start [expr {$center - $north_span / 2}]
set north_end [expr {$center + $north_span / 2}]
set_io_pin_constraint -region left:$spine_bottom-$spine_top \
  -pin_names [get_ports {grant_valid* grant_data* grant_ready*}]
set_io_pin_constraint -region right:$spine_bottom-$spine_top \
  -pin_names [get_ports {backlog_valid* backlog_data* backlog_ready* deq_valid* deq_data* deq_ready*}]
set_io_pin_constraint -region top:[expr {$center - 4}]-[expr {$center + 4}] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:$north_start-[expr {$center - 5}] \
  -pin_names [get_ports {fab_clk fab_rst_n ahb_*}]
set_io_pin_constraint -region top:[expr {$center + 5}]-$north_end \
  -pin_names [get_ports {scan_clk test_mode scan_en}]

# Put each chain's pins above its slice's column
# Chain k starts in slice k/2, and its top segment lies in the spine strip
# nearest that slice. scan_in is timed at speed too, so its wire down to the
# slice must not cross half the die as well.
for {set chain 0} {$chain < 16} {incr chain} {
  set column [lindex $columns [expr {($chain / 2) % 4}]]
  set_io_pin_constraint -region top:[expr {$column + 10}]-[expr {$column + $slice_width - 10}] \
    -pin_names [get_ports "scan_in\\\[$chain\\\] scan_out\\\[$chain\\\]"]
}
place_pins -hor_layers $side_layers -ver_layers $north_layers -min_distance 0.192

report_design_area
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
