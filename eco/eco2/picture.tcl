set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the patch's cells in source 0 in red and its routed nets in yellow, over the base layout's cells without wiring.
# the other sources hold the same two cells.
set cells {}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*gen_source\\\[0\\\].u_source.u_waypoint.eco2_*} $name]} {
    lappend cells $inst
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
if {![llength $cells]} {
  error "no cell of the patch in $::env(PICTURE_DEF)"
}
set source [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $source]] \n]
close $source

gui::clear_highlights -1
foreach net $nets {
  select -type Net -name $net -highlight 4
}
foreach inst $cells {
  select -type Inst -name [$inst getName] -highlight 0
}

# the area around the new cells, with a margin of 40 um
set margin 40.0
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
  [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
puts "picture: [llength $cells] cells and [llength $nets] nets in [join $area {, }] um"
save_image -area $area -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
