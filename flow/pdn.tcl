source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 straps run midway between two rails, because a strap over a rail blocks that rail's via stack to
# TopMetal1. offsets count to the strap's centre line.
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch [expr {10 * $row_height}]
set topmetal_width 8.0
set topmetal_spacing 4.0
set topmetal_pitch 65.6
set bus_width 12.0
set bus_spacing 3.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $bus_width -spacing $bus_spacing \
  -pitch [expr {2 * ($bus_width + $bus_spacing)}] -offset [expr {$bus_width / 2}] -number_of_straps 1

# a rail reaches TopMetal1 only under a strap of its own net, so straps come in VDD and VSS pairs and one pair
# is lined up on the narrowest piece of row (the strip east of the waypoint tables).
set narrowest {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [microns [$box getDX]]
  if {$narrowest eq "" || $width < [lindex $narrowest 0]} {
    set narrowest [list $width [microns [$box xMin]]]
  }
}
set pair_width [expr {2 * $topmetal_width + $topmetal_spacing}]
set pair_centre [expr {[lindex $narrowest 1] + [lindex $narrowest 0] / 2}]
set first_vdd [expr {$pair_centre - $core_x0 - ($topmetal_width + $topmetal_spacing) / 2}]
set bus_end [expr {2 * ($bus_width + $bus_spacing) + $topmetal_width}]
set offset [expr {fmod($first_vdd, $topmetal_pitch)}]
if {$offset < $bus_end} {
  set offset [expr {$offset + $topmetal_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -spacing $topmetal_spacing \
  -pitch $topmetal_pitch -offset $offset

# denser straps south of the keep-out, the region farthest from the taps
# a level may start them at the middle column's east halo instead, so that they also feed the strip beside the
# keep-out's west edge
set keepout_x [expr {$die_width - sqrt(0.12 * $die_width * $die_height)}]
set dense_x $keepout_x
if {$dense_straps_from eq "middle"} {
  set dense_x 0
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
      set dense_x [expr {max($dense_x, [microns [[$inst getBBox] xMax]] + 20.0)}]
    }
  }
} elseif {$dense_straps_from ne "keepout"} {
  error "dense_straps_from is '$dense_straps_from', not keepout or middle"
}
set dense_offset [expr {$offset + $topmetal_pitch / 2}]
while {$core_x0 + $dense_offset - $topmetal_width < $dense_x} {
  set dense_offset [expr {$dense_offset + $topmetal_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -spacing $topmetal_spacing \
  -pitch $topmetal_pitch -offset $dense_offset \
  -number_of_straps [expr {int(($core_x1 - $core_x0 - $dense_offset - $pair_width) / $topmetal_pitch) + 1}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# south bus
# VDD is the outer bar and VSS the inner one. a VDD strap east of the west bus would cross the VSS bar on
# TopMetal1, so it stops short of it and reaches the VDD bar through a Metal5 jumper under the VSS bar.
set topmetal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set spacing [microns [$topmetal getSpacing]]
set stub_height 8.0
set bar_width [expr {($core_y0 - 4 * $spacing - $stub_height) / 2}]
set vdd_bar [list $spacing [expr {$spacing + $bar_width}]]
set vss_bar [list [expr {[lindex $vdd_bar 1] + $spacing}] [expr {[lindex $vdd_bar 1] + $spacing + $bar_width}]]
set stub_bottom [expr {[lindex $vss_bar 1] + $spacing}]
set jumper_top [expr {$stub_bottom + $stub_height}]

set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc vertical_straps {net} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::topmetal} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

# A single-cut via on a wire of 1.4 um or more breaks the minimum-cut rule, so the bus reuses the grid's own
# multi-cut Metal5 to TopMetal1 arrays of the strap's width, stacked along the overlap.
proc via_array {wire x0 y0 x1 y1} {
  set width [expr {$x1 - $x0}]
  set chosen ""
  set chosen_height 0
  foreach via [$::block getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
      continue
    }
    set box [$via getBBox]
    set height [microns [$box getDY]]
    if {abs([microns [$box getDX]] - $width) < 0.01 && $height <= $y1 - $y0 && $height > $chosen_height} {
      set chosen $via
      set chosen_height $height
    }
  }
  if {$chosen eq ""} {
    error "no grid via of [format %.2f $width] um fits the bus overlap at x $x0, y $y0"
  }
  set pitch [expr {$chosen_height + 1.0}]
  set x [expr {($x0 + $x1) / 2}]
  for {set y [expr {$y0 + $chosen_height / 2}]} {$y + $chosen_height / 2 <= $y1 + 1e-6} {set y [expr {$y + $pitch}]} {
    odb::dbSBox_create $wire $chosen [dbu $x] [dbu $y] STRIPE
  }
}

set vdd_straps [vertical_straps $vdd]
set vss_straps [vertical_straps $vss]
set vdd_west [lindex $vdd_straps 0]
set vss_west [lindex $vss_straps 0]
set bus_east [expr {max([lindex $vdd_straps end 1], [lindex $vss_straps end 1])}]

set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $vdd_wire $topmetal [dbu [lindex $vdd_west 0]] [dbu [lindex $vdd_bar 0]] [dbu $bus_east] [dbu [lindex $vdd_bar 1]] STRIPE
odb::dbSBox_create $vss_wire $topmetal [dbu [lindex $vss_west 0]] [dbu [lindex $vss_bar 0]] [dbu $bus_east] [dbu [lindex $vss_bar 1]] STRIPE

foreach strap $vss_straps {
  lassign $strap x0 x1 bottom
  odb::dbSBox_create $vss_wire $topmetal [dbu $x0] [dbu [lindex $vss_bar 0]] [dbu $x1] [dbu $bottom] STRIPE
}
foreach strap $vdd_straps {
  lassign $strap x0 x1 bottom
  if {$x1 + $spacing <= [lindex $vss_west 0]} {
    odb::dbSBox_create $vdd_wire $topmetal [dbu $x0] [dbu [lindex $vdd_bar 0]] [dbu $x1] [dbu $bottom] STRIPE
    continue
  }
  odb::dbSBox_create $vdd_wire $topmetal [dbu $x0] [dbu $stub_bottom] [dbu $x1] [dbu $bottom] STRIPE
  odb::dbSBox_create $vdd_wire $metal5 [dbu $x0] [dbu [lindex $vdd_bar 0]] [dbu $x1] [dbu $jumper_top] STRIPE
  via_array $vdd_wire $x0 [lindex $vdd_bar 0] $x1 [lindex $vdd_bar 1]
  via_array $vdd_wire $x0 $stub_bottom $x1 $jumper_top
}

# a level may double the VDD bar with a Metal5 bar beneath it, joined by TopVia1 arrays every 16 um. VDD feeds
# the east through the bar alone; the VSS bar cannot be doubled, since the VDD jumpers cross beneath it.
if {$bus_metal5_vdd} {
  set x0 [lindex $vdd_west 0]
  odb::dbSBox_create $vdd_wire $metal5 [dbu $x0] [dbu [lindex $vdd_bar 0]] [dbu $bus_east] [dbu [lindex $vdd_bar 1]] STRIPE
  # the jumpers already have their arrays in the bar: a column keeps 2 um clear of them
  set jumpers {}
  foreach strap $vdd_straps {
    if {[lindex $strap 1] + $spacing > [lindex $vss_west 0]} {
      lappend jumpers [lrange $strap 0 1]
    }
  }
  set via_width 8.0
  for {set x [expr {$x0 + 1.0}]} {$x + $via_width <= $bus_east - 1.0} {set x [expr {$x + 16.0}]} {
    set clear 1
    foreach jumper $jumpers {
      if {$x < [lindex $jumper 1] + 2.0 && $x + $via_width > [lindex $jumper 0] - 2.0} {
        set clear 0
      }
    }
    if {$clear} {
      via_array $vdd_wire $x [lindex $vdd_bar 0] [expr {$x + $via_width}] [lindex $vdd_bar 1]
    }
  }
}

# supply pins at the taps
set tap_length 20.0
foreach {name net bar west} [list VDD $vdd $vdd_bar $vdd_west VSS $vss $vss_bar $vss_west] {
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  foreach fraction {0.125 0.375 0.625} {
    set x [expr {$fraction * $die_width}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $topmetal [dbu [expr {$x - $tap_length / 2}]] [dbu [lindex $bar 0]] \
      [dbu [expr {$x + $tap_length / 2}]] [dbu [lindex $bar 1]]
    $pin setPlacementStatus FIRM
  }
  foreach fraction {0.25 0.75} {
    set y [expr {$fraction * $die_height}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $topmetal [dbu [lindex $west 0]] [dbu [expr {$y - $tap_length / 2}]] \
      [dbu [lindex $west 1]] [dbu [expr {$y + $tap_length / 2}]]
    $pin setPlacementStatus FIRM
  }
}

# grid checks
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are on no net, such as [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $reports pdn_$net.rpt]
}

stage_done pdn
