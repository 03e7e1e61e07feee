# Metal-only change of release 1.2: routes of the changed nets

source flow/common/lefs.tcl
source flow/voqs_top/settings.tcl
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Read the changed nets
set channel [open $reports/eco_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    puts "metal-route: FAIL no net $name in $::env(FLOW_INPUT)"
    exit 1
  }
  set is_changed($name) 1
}

# Split each grown net's new pins off as a branch
# The branch joins the new pins to the old pin nearest them, so that the
# net keeps its old wire and the router adds only the branch. The old wire
# is held, less the shapes over the anchor pin's cell, which the branch
# then reaches; the splice puts the whole wire back. The old shapes over
# that cell become the branch's own, so that its vias keep their spacing
# to them.
set branches {}
set grown_pins {}
if {[file exists $reports/eco_grown.txt]} {
  set channel [open $reports/eco_grown.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lappend grown_pins $line
    }
  }
  close $channel
}
proc centre_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach name [lsort -unique [lmap line $grown_pins {lindex $line 0}]] {
  set net [$block findNet $name]
  set new_iterms {}
  foreach line $grown_pins {
    lassign $line net_name inst_name pin
    if {$net_name eq $name} {
      lappend new_iterms [[$block findInst $inst_name] findITerm $pin]
    }
  }
  lassign [centre_of [lindex $new_iterms 0]] x y
  set anchor NULL
  set best 0
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms} {
      continue
    }
    lassign [centre_of $iterm] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$anchor eq "NULL" || $distance < $best} {
      set anchor $iterm
      set best $distance
    }
  }
  if {$anchor eq "NULL"} {
    puts "metal-route: FAIL $name has no old pin to join its new pins to"
    exit 1
  }
  set branch [odb::dbNet_create $block eco_branch_$name]
  foreach iterm [concat $new_iterms [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  set anchor_box([$net getName]) [[[$anchor getInst] getBBox] getBox]
  set stub_wire([$net getName]) [odb::dbSWire_create $branch ROUTED]
  set is_changed([$branch getName]) 1
  unset is_changed($name)
  lappend branches [list [$branch getName] $name]
  puts "metal-route: $name keeps its wire, branch [$branch getName] joins [llength $new_iterms] new pins to [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}
set channel [open $reports/eco_branches.txt w]
foreach pair $branches {
  puts $channel [join $pair " "]
}
close $channel

# Hold every other net as special wiring
# The router moves regular wires that are in its way, clock trunks too, so
# each held net's segments and vias become special shapes, which it leaves.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_changed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  set skip_box [expr {[info exists anchor_box([$net getName])] ? $anchor_box([$net getName]) : "NULL"}]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      set owner $special
      if {$skip_box ne "NULL" && [[$shape getBox] intersects $skip_box]} {
        set owner $stub_wire([$net getName])
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $owner $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $owner [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
set changed [lsort [array names is_changed]]
puts "metal-route: $held nets held as special wiring, $held_shapes shapes, [llength $changed] nets to route"

# Route the changed nets alone, on the lower layers
# Every layer that the change leaves alone keeps its mask, and the nets are
# local to the AHB slave, so ECO_LAYERS (M2 to M4 by default) serves.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -verbose -congestion_report_file $reports/13_route_congestion.rpt
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/13_route_drc.rpt -no_timing \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Mend what the route left, and count the violations again
source $::env(FLOW_ROUTER_TCL)
set left [mend_route]
puts "metal-route: $left markers left after the mending pass"
detailed_route -check_only -output_drc $reports/13_route_check.rpt

# Name the used spares under any marker left
# The stage then passes over them and tries the next spares of their kind.
# A marker between a trimmed old wire and its branch alone lies in this
# session only, because the splice makes them one net again; the final
# session checks the whole layout.
set channel [open $reports/13_route_check.rpt]
set report [read $channel]
close $channel
set trimmed [concat {*}$branches]
set markers {}
set artifacts 0
foreach violation [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
  set sources [regexp -all -inline {net:(\S+)} [lindex [regexp -inline {srcs:[^\n]*} $violation] 0]]
  set own 1
  foreach {- name} $sources {
    if {$name ni $trimmed} {
      set own 0
    }
  }
  if {[llength $sources] && $own && [string match "*srcs:*" $violation]
      && ![regexp {srcs:[^\n]*(inst|obs|pin):} $violation]} {
    incr artifacts
    continue
  }
  lappend markers {*}[regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation]
}
if {$artifacts} {
  puts "metal-route: $artifacts markers on trimmed old wires alone, left to the final check"
}
set channel [open $reports/eco_spares.txt]
set used [lmap line [split [read $channel] \n] {expr {[lindex $line 0] eq "spare" ? [lindex $line 1] : [continue]}}]
close $channel
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blocked {}
foreach {- x1 y1 x2 y2} $markers {
  foreach name $used {
    set box [[$block findInst $name] getBBox]
    if {$x2 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y2 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
      lappend blocked $name
    }
  }
}
set channel [open $reports/eco_blocked.txt w]
puts $channel [join [lsort -unique $blocked] \n]
close $channel
if {[llength $markers]} {
  puts "metal-route: FAIL [expr {[llength $markers] / 5}] violations left, over the used spares [join [lsort -unique $blocked] {, }]"
  exit 1
}

# Report the layers that each changed net uses
foreach name $changed {
  set net [$block findNet $name]
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [$net getBTermCount] > 1} {
      puts "metal-route: FAIL $name is not routed"
      exit 1
    }
    puts "metal-route: $name has one pin and no wire"
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  puts [format "metal-route: %s on %s, %.2f um of wire" $name [join [lsort -unique $layers] { }] \
    [expr {double([$wire getLength]) / $dbu}]]
}

write_def $::env(FLOW_OUTPUT).def
