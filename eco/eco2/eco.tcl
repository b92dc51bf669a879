source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_dir [file join $results eco]
file mkdir $eco_dir

# registers by their RTL name, without the escapes and the synthesis suffix
set register [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set register [string map {\\ {}} $base] $inst
  }
}

# the derivative wraps the block, so its instances carry one more level
set hier ""
if {[dict exists $register u_jwg.u_global_regs.sat_gap]} {
  set hier u_jwg.
}
proc register {name} {
  set key $::hier$name
  if {![dict exists $::register $key]} {
    error "no register $key in the base layout"
  }
  return [dict get $::register $key]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [microns $x] [microns $y]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffers, delay cells and inverters between a register and its loads
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_inv_* $master]}]
}

# whether an input pin leads to scan inputs (SCD) only, to logic only, or to both, through repeaters
proc reach {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return scan
  }
  if {![repeater $inst]} {
    return logic
  }
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds [reach $load]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  }
  return mixed
}

# changed nets, routed again at the end
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] 1
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  # tree nets are dont_touch for the repairs, and keep it
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}
proc make_cell {name master} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $::hier$name]
  if {$inst eq "NULL"} {
    error "cannot create $::hier$name"
  }
  dict set ::new_insts $name $inst
  return $inst
}

# the patch
# the waypoint sequencer's restart also acts in the cycle in which the arm arrives. every functional load of
# restart_pending takes restart_pending | restart instead, which turns restart_go into (restart_pending | restart)
# & ~busy, and the register's next state becomes that or with restart_go low. the scan path keeps the register's
# own output. the gate that made the old next state is replaced, and its structure is checked first, because the
# rewiring is right only for the logic that synthesis made of the RTL.
set new_insts [dict create]
set removed {}
set target [dict create]
set sources 0
while {[dict exists $register ${hier}gen_source\[$sources\].u_source.u_waypoint.restart_pending]} {
  incr sources
}
if {$sources < 3} {
  error "found $sources sources in the base layout"
}
for {set k 0} {$k < $sources} {incr k} {
  set unit gen_source\[$k\].u_source
  # new names keep the escaped brackets of the netlist's own names
  set cell_unit [string map {[ \\[ ] \\]} $unit]
  set pending [register $unit.u_waypoint.restart_pending]
  set pending_q [[$pending findITerm Q] getNet]
  set next_net [[$pending findITerm D] getNet]
  set old_gate [[driver $next_net] getInst]
  if {![string match sg13g2_a21o_* [[$old_gate getMaster] getName]]} {
    error "the next state of $unit restart_pending comes from [[$old_gate getMaster] getName], not an a21o"
  }
  set hold_pin ""
  foreach {pin other} {A1 A2 A2 A1} {
    if {[[$old_gate findITerm $pin] getNet] eq $pending_q} {
      set hold_pin $other
    }
  }
  if {$hold_pin eq ""} {
    error "[$old_gate getName] does not read $unit restart_pending on A1 or A2"
  }
  set hold_net [[$old_gate findITerm $hold_pin] getNet]
  set restart_net [[$old_gate findITerm B1] getNet]

  # B1 must be the arm event, directly or through buffers and pairs of inverters
  set net $restart_net
  set inversions 0
  while {[repeater [[driver $net] getInst]]} {
    if {[string match sg13g2_inv_* [[[[driver $net] getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[[driver $net] getInst] findITerm A] getNet]
  }
  if {[[driver $net] getInst] ne [register $unit.arm_event] || $inversions % 2} {
    error "[$old_gate getName]/B1 is not driven by $unit arm_event"
  }

  # a repeater that feeds only scan inputs stays on the register, one that feeds only logic moves with it
  set loads {}
  foreach iterm [$pending_q getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $old_gate} {
      continue
    }
    switch [reach $iterm] {
      scan {}
      logic {
        lappend loads $iterm
      }
      default {
        error "$unit restart_pending reaches scan and logic inputs through [[$iterm getInst] getName]"
      }
    }
  }

  lassign [location [$pending findITerm Q]] pending_x pending_y
  lassign [location [driver $next_net]] gate_x gate_y
  set any_name $cell_unit.u_waypoint.eco2_restart_any
  set next_name $cell_unit.u_waypoint.eco2_pending_next
  set any_net [odb::dbNet_create $block $hier$cell_unit.u_waypoint.restart_any]
  set any [make_cell $any_name sg13g2_or2_1]
  set next [make_cell $next_name sg13g2_and2_1]
  dict set target $any_name [list $pending_x $pending_y]
  dict set target $next_name [list $gate_x $gate_y]

  attach $any A $pending_q
  attach $any B $restart_net
  attach $any X $any_net
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $any_net
  }
  attach $next A $hold_net
  attach $next B $any_net
  foreach iterm [$old_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  attach $next X $next_net
  lappend removed [$old_gate getName]
  odb::dbInst_destroy $old_gate
  puts "eco: $hier$unit restart_pending: [llength $loads] loads moved to restart_any, [lindex $removed end] replaced"
}
puts "eco: [dict size $new_insts] cells of the patch made, [llength $removed] removed, [dict size $changed] nets touched"

# legal placement in free sites
# the fill comes out and every base cell stays where it is. a new cell goes to the nearest row position where no
# cell stands, no wire or via of the base routing lies on Metal1 over it and none on Metal2 over its pins, because
# the held wires would short to it or shut in its pins.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set bin 10.0
proc bins {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {int(floor($x0 / $::bin))}]} {$i <= int(floor($x1 / $::bin))} {incr i} {
    for {set j [expr {int(floor($y0 / $::bin))}]} {$j <= int(floor($y1 / $::bin))} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}
proc add_box {map_name box} {
  upvar #0 $map_name map
  foreach key [bins {*}$box] {
    dict lappend map $key $box
  }
}
proc overlaps {map_name box} {
  upvar #0 $map_name map
  lassign $box x0 y0 x1 y1
  foreach key [bins {*}$box] {
    if {![dict exists $map $key]} {
      continue
    }
    foreach other [dict get $map $key] {
      lassign $other a0 b0 a1 b1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        return 1
      }
    }
  }
  return 0
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [string range [$inst getName] [string length $hier] end]]} {
    add_box occupied [box_microns [$inst getBBox]]
  }
}
set metal1 [dict create]
set metal2 [dict create]
proc add_shape {layer via box} {
  if {$via ne ""} {
    set layer [[$via getBottomLayer] getName]
  }
  if {$layer eq "Metal1"} {
    add_box ::metal1 $box
  } elseif {$layer eq "Metal2"} {
    add_box ::metal2 $box
  }
}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_shape "" $via [box_microns $box]
        } elseif {[[$box getTechLayer] getName] ne "Metal1"} {
          add_shape [[$box getTechLayer] getName] "" [box_microns $box]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  odb::dbWireShapeItr_begin $walker $wire
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    set box [list [microns [odb::dbShape_xMin $shape]] [microns [odb::dbShape_yMin $shape]] \
      [microns [odb::dbShape_xMax $shape]] [microns [odb::dbShape_yMax $shape]]]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      add_shape "" $via $box
    } else {
      add_shape [[odb::dbShape_getTechLayer $shape] getName] "" $box
    }
  }
}

# signal pin boxes of a master, as offsets in R0 and MX
proc pin_boxes {master} {
  set name [$master getName]
  if {[info exists ::pin_box_cache($name)]} {
    return $::pin_box_cache($name)
  }
  set height [microns [$master getHeight]]
  set boxes {R0 {} MX {}}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x0 [expr {[microns [$geometry xMin]] - 0.3}]
        set x1 [expr {[microns [$geometry xMax]] + 0.3}]
        set y0 [expr {[microns [$geometry yMin]] - 0.3}]
        set y1 [expr {[microns [$geometry yMax]] + 0.3}]
        dict lappend boxes R0 [list $x0 $y0 $x1 $y1]
        dict lappend boxes MX [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]
      }
    }
  }
  set ::pin_box_cache($name) $boxes
  return $boxes
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box yMin]] [$row getOrient] [microns [$box xMin]] [microns [$box xMax]] \
    [microns [[$row getSite] getWidth]]]
}

# the rails stay out of the test: they are special Metal1 on every row
proc place_clear {inst point} {
  lassign $point tx ty
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  foreach radius {10.0 20.0 40.0 80.0 160.0} {
    set candidates {}
    foreach row $::rows {
      lassign $row y orient x_start x_end site
      if {abs($y - $ty) > $radius} {
        continue
      }
      set first [expr {max(0, int(ceil(($tx - $radius - $x_start) / $site)))}]
      set last [expr {int(floor((min($tx + $radius, $x_end - $width) - $x_start) / $site))}]
      for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$x_start + $index * $site}]
        lappend candidates [list [expr {abs($x - $tx) + abs($y - $ty)}] $x $y $orient]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate cost x y orient
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      if {[overlaps ::occupied $box]} {
        continue
      }
      if {[overlaps ::metal1 [list $x [expr {$y + 0.4}] [expr {$x + $width}] [expr {$y + $height - 0.4}]]]} {
        continue
      }
      set blocked 0
      foreach pin [dict get [pin_boxes $master] [expr {$orient eq "MX" ? "MX" : "R0"}]] {
        lassign $pin x0 y0 x1 y1
        if {[overlaps ::metal2 [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $inst setPlacementStatus PLACED
      add_box ::occupied $box
      return $cost
    }
  }
  error "no clear site within 160 um of $tx $ty for [$inst getName]"
}
set moved 0.0
dict for {name inst} $new_insts {
  set cost [place_clear $inst [dict get $target $name]]
  set moved [expr {max($moved, $cost)}]
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.2f %.2f, %.1f um from its target" $hier$name [[$inst getMaster] getName] \
    [microns $x] [microns $y] $cost]
}
puts [format "eco: largest move from a target %.2f um" $moved]

# scan chains, unchanged
# written anew rather than copied, so that the list is newer than the stage's inputs for make
set source [open $::env(ECO_BASE_CHAINS)]
set chains [read $source]
close $source
set target_file [open [file join $results scan_chains.tsv] w]
puts -nonewline $target_file $chains
close $target_file

# routing of the changed nets
# their wires are removed here and routed again from the DEF with every other net held
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# the base database was read from DEF, which keeps no supply rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
# every pin of the new cells is connected
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "$name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set target_file [open [file join $eco_dir changed_nets.txt] w]
puts $target_file [join [lsort [dict keys $changed]] \n]
close $target_file
set target_file [open [file join $eco_dir removed_cells.txt] w]
puts $target_file [join $removed \n]
close $target_file
puts "eco: [dict size $new_insts] cells added, [llength $removed] removed, [dict size $changed] nets changed"
write_db [file join $eco_dir patched.odb]
write_def [file join $eco_dir patched.def]
