source [file join [file dirname [info script]] setup.tcl]
load_stage eco
set ::clock_tree_built 1
set ::env(JWG_MODE) func
read_constraints

set final [file join $results final]
file mkdir $final
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# layout and netlists
write_def [file join $final $design.final.def]
write_verilog [file join $final $design.final.v]
write_verilog -include_pwr_gnd [file join $final $design.final.pg.v]

# logic netlist
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
set logic_netlist [file join $final $design.final.logic.v]
write_verilog -remove_cells $physical_masters $logic_netlist
set source [open $logic_netlist]
set text [read $source]
close $source
foreach master $physical_masters {
  if {[string first "$master " $text] >= 0} {
    error "$logic_netlist still holds instances of $master"
  }
}
puts "logic netlist without [llength $physical_masters] physical-only cells: [join $physical_masters {, }]"

# keep-out
# it is the only obstruction that belongs to no instance
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![llength $keepout]} {
    set keepout $corners
  } elseif {$corners ne $keepout} {
    error "obstructions without an instance differ: $keepout and $corners"
  }
}
set die [$block getDieArea]
if {![llength $keepout] || [lindex $keepout 2] != [$die xMax] || [lindex $keepout 3] != [$die yMax]} {
  error "no keep-out at the north-east corner of the die"
}
lassign $keepout keepout_x0 keepout_y0
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# abstract
# the obstructions of every layer end at the keep-out, which the chip fills with its own macro. each layer is
# blocked over the rest of the die as a south band below the keep-out and a west part beside it. the same two
# rectangles on the overlap layer give the block's rectilinear outline, so that a chip placer may put its
# macro into the keep-out although SIZE is the whole rectangle.
proc lef_number {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
set lef_file [file join $final $design.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
set source [open $lef_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
set die_rect [list 0.000 0.000 [lef_number $die_x1] [lef_number $die_y1]]
set south_band "RECT 0.000 0.000 [lef_number $die_x1] [lef_number $keepout_y0] ;"
set west_part "RECT 0.000 [lef_number $keepout_y0] [lef_number $keepout_x0] [lef_number $die_y1] ;"
set edited {}
set in_obstructions 0
set replaced 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstructions 1
    lappend edited $line "    LAYER OVERLAP ;" "     $south_band" "     $west_part"
    continue
  } elseif {$in_obstructions && $words eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && $words eq "LAYER OVERLAP ;"} {
    error "the written abstract already has an outline"
  } elseif {$in_obstructions && [string match "RECT *" $words]} {
    set rect [lmap value [lrange $words 1 4] {format %.3f $value}]
    if {$rect ne $die_rect} {
      error "the abstract blocks $rect, which is not the whole die"
    }
    lappend edited "     $south_band" "     $west_part"
    incr replaced
    continue
  }
  lappend edited $line
}
if {!$replaced} {
  error "the abstract has no obstruction to cut at the keep-out"
}
set target [open $lef_file w]
puts $target [join $edited \n]
close $target

source [file join [file dirname [info script]] abstract_check.tcl]
set keepout_microns [lmap value $keepout {expr {$value / double($dbu)}}]
set die_microns [list 0.0 0.0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]]
set checked [check_abstract $edited $die_microns $keepout_microns {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]
puts "abstract outline and obstructions on [join $checked {, }] end at the keep-out [join [lmap value $keepout_microns {format %.3f $value}]]"

# constraints for the timing views
# the clock ports lose their driving cell, because the model would add its delay to every arc. the other drivers
# and loads stay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set source [open $::env(SDC_FILE)]
set view_sdc [open [file join $results views.sdc] w]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" [string trim $line]] && [regexp {\[get_ports \{?([^\]\}]*)\}?\]} $line -> ports]} {
    set clocks 0
    foreach port $ports {
      if {$port in $clock_ports} {
        incr clocks
      }
    }
    if {$clocks == [llength $ports]} {
      continue
    }
    if {$clocks} {
      error "a driving cell is set on clock and data ports at once: $line"
    }
  }
  puts $view_sdc $line
}
close $source
close $view_sdc

stage_done final
