source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# outline
# the south inset is wider because it holds the TopMetal1 supply bus.
set inset_south 40.0
set inset_other 10.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_other $inset_south [expr {$die_width - $inset_other}] [expr {$die_height - $inset_other}]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1

# keep-out
# the side is rounded up to the manufacturing grid, so the square never falls short of 12% of the outline.
set grid [microns [$tech getManufacturingGrid]]
set keepout_side [expr {ceil(sqrt(0.12 * $die_width * $die_height) / $grid - 1e-6) * $grid}]
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
set first_level [[$tech findLayer Metal1] getRoutingLevel]
set last_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level >= $first_level && $level <= $last_level} {
    odb::dbObstruction_create $block $layer [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
  }
}

# macros by query
# the source index is read from u_source_<k> as well as from gen_source[<k>].
proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![regexp {source(?:_|\\?\[)(\d+)} $name -> index]} {
      set index 0
    }
    lappend found [list $index $name $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set waypoint [find_macros RM_IHPSG13_1P_256x64_*]
set sine [find_macros RM_IHPSG13_1P_256x32_*]
set code [find_macros RM_IHPSG13_1P_512x32_*]
set delay [find_macros RM_IHPSG13_2P_512x32_*]
set sources [llength $waypoint]
if {$sources < 3 || $sources > 5 || [llength $sine] != $sources || [llength $delay] != $sources || [llength $code] != 1} {
  error "the netlist has [llength $waypoint] waypoint, [llength $sine] sine, [llength $delay] delay and [llength $code] code macros, not one set for each of 3 to 5 sources and one code memory"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 3 * $sources + 1} {
  error "the netlist has $macro_count macros, of which the floorplan places [expr {3 * $sources + 1}]"
}
if {$sources != $level_sources} {
  error "the netlist has $sources sources, level $design has $level_sources"
}

# macro rows
# rows count from the south and alternate MX and R0, so each pair faces its pins into one channel and pairs
# stand back to back one halo apart. the height left over is shared out to the channels.
set halo 20.0
set min_channel 100.0

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc row_height_of {row} {
  set height 0
  foreach inst $row {
    set height [expr {max($height, [microns [[$inst getMaster] getHeight]])}]
  }
  return $height
}

proc place_column {rows x_start} {
  global halo core_y0 core_y1 core_x0 row_height site_width
  set macro_height 0
  foreach row $rows {
    set macro_height [expr {$macro_height + [row_height_of $row]}]
  }
  set row_count [llength $rows]
  set channel_count [expr {($row_count + 1) / 2}]
  set back_gaps [expr {$row_count / 2 - ($row_count % 2 == 0)}]
  set top_gap [expr {$row_count % 2 == 0 ? $halo : 0}]
  set spare [expr {$core_y1 - $core_y0 - $halo - $top_gap - $macro_height - $back_gaps * $halo}]
  set channel [expr {floor(($spare - $row_count * $row_height) / $channel_count / $row_height) * $row_height}]

  set channels {}
  set y [expr {$core_y0 + $halo}]
  for {set index 0} {$index < $row_count} {incr index} {
    set row [lindex $rows $index]
    set orient [expr {$index % 2 == 0 ? "MX" : "R0"}]
    set y [snap_up $y $core_y0 $row_height]
    if {$index % 2 == 1} {
      lappend channels [list $channel_bottom $y]
    }
    set x $x_start
    foreach inst $row {
      set x [snap_up $x $core_x0 $site_width]
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $halo}]
    }
    set top [expr {$y + [row_height_of $row]}]
    if {$index % 2 == 0} {
      set channel_bottom $top
      set y [expr {$top + $channel}]
    } else {
      set y [expr {$top + $halo}]
    }
  }
  if {$row_count % 2} {
    lappend channels [list $top $core_y1]
  }
  if {$top + $top_gap > $core_y1 + 1e-6} {
    error "the macro rows reach y = $top and do not fit below the core edge at $core_y1"
  }
  foreach pair $channels {
    set height [expr {[lindex $pair 1] - [lindex $pair 0]}]
    if {$height < $::min_channel} {
      error "a channel of $height um at y = [lindex $pair 0] is narrower than $::min_channel um"
    }
  }
  return $channels
}

# west column
# each pair of sources has a waypoint row, a row of both sine tables and the other waypoint row, and the code
# memory follows the first pair
set west_rows {}
for {set first 0} {$first < $sources} {incr first 2} {
  lappend west_rows [list [lindex $waypoint $first]] [lrange $sine $first [expr {$first + 1}]]
  if {$first + 1 < $sources} {
    lappend west_rows [list [lindex $waypoint [expr {$first + 1}]]]
  }
  if {$first == 0} {
    lappend west_rows $code
  }
}
set west_channels [place_column $west_rows [expr {$core_x0 + $halo}]]

set west_edge 0
foreach inst [concat $waypoint $sine $code] {
  set west_edge [expr {max($west_edge, [microns [[$inst getBBox] xMax]])}]
}

# middle column
set middle_rows [lmap inst $delay {list $inst}]
set middle_channels [place_column $middle_rows [expr {$west_edge + $halo + $west_strip}]]

set middle_edge 0
foreach inst $delay {
  set middle_edge [expr {max($middle_edge, [microns [[$inst getBBox] xMax]])}]
}
set middle_end [expr {$middle_edge + $halo + $middle_strip}]
if {$middle_end > $keepout_x + 1e-6} {
  error "the middle column ends at $middle_end, inside the keep-out at $keepout_x"
}

# halos
foreach inst [concat $waypoint $sine $code $delay] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_x0, [microns [$box xMin]] - $halo)}] \
    [expr {max($core_y0, [microns [$box yMin]] - $halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $halo)}] \
    [expr {min($core_y1, [microns [$box yMax]] + $halo)}]]
}
set min_row_width 20.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row_width

# rows end at the keep-out
# They stop a margin short of it, because a cell's n-well reaches up to 0.24 um past its boundary and the keep-out
# must hold no shape of the block. Pieces narrower than a strap pair are dropped, because the grid cannot reach them.
set well_margin 1.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y - $well_margin || [microns [$box xMax]] <= $keepout_x - $well_margin} {
    continue
  }
  set origin [$row getOrigin]
  set sites [expr {int(floor(([dbu [expr {$keepout_x - $well_margin}]] - [lindex $origin 0]) / double([$site getWidth])))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites * $site_width >= $min_row_width} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# pins
set track [expr {$row_height / 9}]
set pin_pitch [expr {4 * $track}]

proc bus_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
    if {$a_base ne $b_base} {
      return [string compare $a_base $b_base]
    }
    return [expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}]
  }}} $names]
}

proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    foreach name [bus_order $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc place_edge {names edge layer first step} {
  global die_width die_height
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# satellite and epoch level with the lowest west channel
set west_pins [ports_like {epoch sat_tvalid sat_tdata*}]
lassign [lindex $west_channels 0] channel_bottom channel_top
set first [expr {($channel_bottom + $channel_top) / 2 - ([llength $west_pins] - 1) * $pin_pitch / 2}]
place_edge $west_pins west Metal3 [snap_up $first 0 $track] $pin_pitch

# dac stream centred between y = 100 and 800 um
set east_pins [ports_like {dac_tvalid dac_tdata*}]
set first [expr {(100.0 + 800.0) / 2 - ([llength $east_pins] - 1) * $pin_pitch / 2}]
place_edge $east_pins east Metal3 [snap_up $first 0 $track] $pin_pitch

# clock, reset, test and apb east of the middle column
set south_pins [ports_like {clk rst_n test_mode scan_en scan_in* scan_out* apb_pclk apb_presetn apb_*}]
set south_start [expr {$middle_end + 20.0}]
set south_step [expr {floor(($core_x1 - 20.0 - $south_start) / ([llength $south_pins] - 1) / $site_width) * $site_width}]
place_edge $south_pins south Metal2 [snap_up $south_start 0 $site_width] $south_step

set placed [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no side in the floorplan"
  }
}

# floorplan checks
set manufacturing [$tech getManufacturingGrid]
set macros [concat $waypoint $sine $code $delay]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    error "$name is placed in [$inst getOrient]"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    error "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMax] > [dbu $keepout_x] && [$box yMax] > [dbu $keepout_y]} {
    error "$name reaches into the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
      error "$name overlaps [$other getName]"
    }
  }
}

set report [open [file join $reports floorplan.txt] w]
puts $report "die $die_width x $die_height um, core $core_x0 $core_y0 $core_x1 $core_y1"
puts $report "keep-out x $keepout_x to $die_width, y $keepout_y to $die_height (side $keepout_side)"
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-60s %-2s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {label channels} [list west $west_channels middle $middle_channels] {
  foreach pair $channels {
    puts $report [format "%s channel y %.2f to %.2f (%.2f um)" $label {*}$pair [expr {[lindex $pair 1] - [lindex $pair 0]}]]
  }
}
close $report

stage_done floorplan
