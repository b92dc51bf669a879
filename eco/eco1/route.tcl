source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir [file join $results eco]
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $eco_dir patched.def]
set block [ord::get_db_block]

set changed [dict create]
set source [open [file join $eco_dir changed_nets.txt]]
foreach name [split [string trim [read $source]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  dict set changed $name 1
}
close $source

# held nets
# every net that the patch leaves alone becomes special, its wires and vias turned into special wiring of the
# same shapes, so that the router sees them as fixed metal and routes only the changed nets
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $walker $wire
    while {[odb::dbWireShapeItr_next $walker $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via ne "NULL"} {
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [odb::dbShape_getVia $shape] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring with $shapes shapes, [dict size $changed] nets to route"

# the settings of the routing stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file [file join $eco_dir congestion.rpt]
detailed_route -output_drc [file join $eco_dir route_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $eco_dir antenna.txt]]
puts "route: antenna violations on the changed nets: $antenna_count"
# only the changed nets' wiring is taken from here, so the held shapes go before the DEF is written: the router's
# patches among them are too narrow for special wiring
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}
write_def [file join $eco_dir routed.def]
