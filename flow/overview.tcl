set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# macros and their roles
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "no macros in $::env(PICTURE_DEF)"
}
set roles [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {gen_source\\?\[(\d+)\\?\]\.u_source\.u_(sine|waypoint|delay)_ram\.u_macro$} $name -> source role]} {
    dict set roles $inst "$role $source"
  } elseif {[regexp {^(u_jwg\.)?u_code_mem\.u_code_ram\.u_macro$} $name]} {
    dict set roles $inst "code memory"
  } else {
    error "macro $name has no known role"
  }
}

# regions
# the boxes follow the floorplan check: the west column ends one halo and the level's strip east of the macros
# that start in the western quarter, the middle column one halo and its strip east of the delay lines, and the
# south-east takes the rest
source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]
set halo [ord::microns_to_dbu 20.0]
set west_edge 0
set middle_edge 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] < $die_width / 4} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
  }
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set middle_edge [expr {max($middle_edge, [$box xMax] + $halo)}]
  }
}
if {$west_edge == 0 || $middle_edge <= $west_edge} {
  error "the macros give no west and middle column"
}
set west_edge [expr {$west_edge + [ord::microns_to_dbu $west_strip]}]
set middle_edge [expr {$middle_edge + [ord::microns_to_dbu $middle_strip]}]
set regions [list \
  west [list [$die xMin] [$die yMin] $west_edge [$die yMax]] \
  middle [list $west_edge [$die yMin] $middle_edge [$die yMax]] \
  east [list $middle_edge [$die yMin] [$die xMax] [$die yMax]]]

# keep-out
set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
set keepout_side [expr {ceil(sqrt(0.12 * $die_width * $die_height) / $grid - 1e-6) * $grid}]
set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu $keepout_side]}] \
  [expr {[$die yMax] - [ord::microns_to_dbu $keepout_side]}] [$die xMax] [$die yMax]]

# region tint
# each region is tinted through a temporary region object whose boxes leave out the macros with their halos
# and the keep-out, because a tint laid over a macro would change its colour from one column to the next
proc cut_out {area obstacles} {
  lassign $area left bottom right top
  set edges [list $bottom $top]
  set inside {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend inside [list $x0 $y0 $x1 $y1]
      lappend edges $y0 $y1
    }
  }
  set edges [lsort -integer -unique $edges]
  set inside [lsort -integer -index 0 $inside]
  set pieces {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set x $left
    foreach box $inside {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$box_y0 <= $y0 && $box_y1 >= $y1} {
        if {$box_x0 > $x} {
          lappend pieces [list $x $y0 $box_x0 $y1]
        }
        set x [expr {max($x, $box_x1)}]
      }
    }
    if {$x < $right} {
      lappend pieces [list $x $y0 $right $y1]
    }
  }

  set merged {}
  foreach piece [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pieces]]] {
    lassign [lindex $merged end] x0 y0 x1 y1
    lassign $piece piece_x0 piece_y0 piece_x1 piece_y1
    if {[llength $merged] && $x0 == $piece_x0 && $x1 == $piece_x1 && $y1 == $piece_y0} {
      lset merged end 3 $piece_y1
    } else {
      lappend merged $piece
    }
  }
  return $merged
}

set obstacles [list $keepout]
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach {name area} $regions {
  set region [odb::dbRegion_create $block overview_$name]
  foreach piece [cut_out $area $obstacles] {
    odb::dbBox_create $region {*}$piece
  }
}
set region [odb::dbRegion_create $block overview_keepout]
odb::dbBox_create $region {*}$keepout

# display
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/Tie*" visible true
gui::set_display_controls "Instances/Macro" visible true

# pin markers are drawn only where the pin layer, the net and the pin names are all shown. routing stays hidden,
# since every shape type other than pins is off.
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Layers/Metal2" color "#303030"
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal3" color "#303030"
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# highlight groups 2, 1, 0 and 4 are cyan, yellow, green and red, 7 is blue
foreach {name group} {west 2 middle 1 east 0 keepout 4} {
  select -type Region -name overview_$name -highlight $group
}
foreach inst $macros {
  gui::highlight_inst [$inst getName] 7
}
gui::clear_selections

# labels
proc microns {box} {
  return [lmap value $box {ord::dbu_to_microns $value}]
}

foreach inst $macros {
  set box [$inst getBBox]
  lassign [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color black -size 13 \
    [dict get $roles $inst]
}

lassign [microns $keepout] x0 y0 x1 y1
add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color "#a00000" -size 16 keep-out

set title_y [expr {$die_height + 40}]
foreach {name text y} [list west "west column" $title_y middle "middle column" $title_y \
    east south-east [expr {0.75 * ($die_height - $keepout_side)}]] {
  lassign [microns [dict get $regions $name]] x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2}] $y] -color black -size 16 $text
}

set legend_y -100
add_label -position [list 0 $legend_y] -anchor "left center" -color "#3030c0" -size 13 "SRAM macros"
add_label -position [list 330 $legend_y] -anchor "left center" -color "#505050" -size 13 "standard cells"
add_label -position [list 700 $legend_y] -anchor "left center" -color black -size 13 \
  [format "die %.0f x %.0f um" $die_width $die_height]

# signal pins by edge
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        dict lappend positions west [$box yMin] [$box yMax]
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend positions east [$box yMin] [$box yMax]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend positions south [$box xMin] [$box xMax]
      } else {
        error "pin [$bterm getName] is on no edge"
      }
    }
  }
}
set pin_middle [dict create]
foreach side {west east south} {
  if {![dict exists $positions $side]} {
    error "no signal pins on the $side edge"
  }
  set along [microns [dict get $positions $side]]
  dict set pin_middle $side [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2}]
}
add_label -position [list 60 [dict get $pin_middle west]] -anchor "left center" -color black -size 13 \
  "satellite and epoch"
add_label -position [list [expr {$die_width - 60}] [dict get $pin_middle east]] -anchor "right center" \
  -color black -size 13 DAC
add_label -position [list [dict get $pin_middle south] $legend_y] -color black -size 13 "APB, clock, reset and test"

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -area [list -60 -160 [expr {$die_width + 60}] [expr {$die_height + 90}]] $::env(PICTURE_PNG)
