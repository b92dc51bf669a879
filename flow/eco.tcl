source [file join [file dirname [info script]] setup.tcl]
load_stage route
set_wire_parasitics
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set block [ord::get_db_block]

# extracted wires
# the parasitics are sign-off's own extraction of the routed layout, with the capacitance scaled by 1.12 at the
# slow and by 0.88 at the fast corner. nets that the repairs below create or change take the router's estimate.
set eco_dir [file join $results eco]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $eco_dir route.$corner.spef]
}

# endpoints of either corner that hold within a limit
proc hold_endpoints {limit} {
  set count 0
  foreach corner {fast slow} {
    tee -quiet -variable text [list report_checks -path_delay min -scenes $corner -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1 -format end]
    foreach line [split $text \n] {
      if {[regexp {\s-?[0-9.]+\s+\((VIOLATED|MET)\)\s*$} $line]} {
        incr count
      }
    }
  }
  return $count
}

proc report_eco {label} {
  puts [format "%s: setup slow %.3f ns, setup fast %.3f ns, hold fast %.3f ns, hold slow %.3f ns, %d hold ends within %.2f ns" \
    $label [worst_slack -max -corner slow] [worst_slack -max -corner fast] [worst_slack -min -corner fast] \
    [worst_slack -min -corner slow] [hold_endpoints $::hold_margin] $::hold_margin]
}

proc instance_summary {} {
  set summary {}
  foreach inst [$::block getInsts] {
    dict set summary [$inst getName] [[$inst getMaster] getName]
  }
  return $summary
}

report_eco "routed, functional mode"
set before [instance_summary]

# repairs on the routed database
# the fill comes out and the decap cells stay, since remove_fillers would take both
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# clock network slew on the extracted wires
# a level may set a target for the slowest pin of each clock net at the slow corner. a net over it first gets
# the next larger buffer as its driver, up to three times; a resized driver leaves the net's extracted wires
# valid, so the slews read after it hold.
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

if {$clock_slew_target > 0} {
  set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set changes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set size [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $clock_buffers] - 1 || [$driver isDoNotTouch]} {
        continue
      }
      if {[clock_net_slew $net] > $clock_slew_target} {
        lappend changes $driver [lindex $clock_buffers [expr {$size + 1}]]
      }
    }
    foreach {driver master} $changes {
      replace_cell [$driver getName] $master
    }
    incr resized [expr {[llength $changes] / 2}]
    puts "clock slew, round $round: [expr {[llength $changes] / 2}] drivers made larger"
    if {![llength $changes]} {
      break
    }
  }

  # a net that stays over its target behind the largest buffer, or behind a trunk buffer, gets repeaters for its
  # late loads. the late loads form groups of loads within 300 um of the group's farthest one, and each group
  # more than 200 um from the driver gets a sg13g2_buf_16 halfway between the driver and the group's centre, so
  # that no wire carries the whole length and the driver sees about half of it.
  set late_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [clock_net_slew $net] > $clock_slew_target} {
      lappend late_nets $net
    }
  }
  set repeaters 0
  foreach net $late_nets {
    set name [$net getName]
    set slew [clock_net_slew $net]
    set driver ""
    set late {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[get_property [get_pins $pin] slew_max] > $clock_slew_target} {
        lassign [$iterm getAvgXY] - x y
        lappend late [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {$driver eq ""} {
      puts [format "clock slew: %s reads %.3f ns and has no driver" $name $slew]
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set dx [ord::dbu_to_microns $dx]
    set dy [ord::dbu_to_microns $dy]
    set by_distance {}
    foreach load $late {
      lappend by_distance [concat $load [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]]
    }
    set groups {}
    foreach load [lsort -real -decreasing -index 3 $by_distance] {
      set joined 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        set seed [lindex $groups $g 0]
        if {abs([lindex $seed 1] - [lindex $load 1]) + abs([lindex $seed 2] - [lindex $load 2]) <= 300.0} {
          lset groups $g [concat [lindex $groups $g] [list $load]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $load]
      }
    }
    set held [$net isDoNotTouch]
    if {$held} {
      unset_dont_touch [get_nets $name]
    }
    set placed 0
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      set pins {}
      foreach load $group {
        lappend pins [lindex $load 0]
        set cx [expr {$cx + [lindex $load 1] / [llength $group]}]
        set cy [expr {$cy + [lindex $load 2] / [llength $group]}]
      }
      if {abs($cx - $dx) + abs($cy - $dy) <= 200.0} {
        continue
      }
      set x [expr {($dx + $cx) / 2}]
      set y [expr {($dy + $cy) / 2}]
      set repeater [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name clock_repeater -net_name clock_repeater]
      [[$repeater findITerm X] getNet] setSigType CLOCK
      incr placed
      puts [format "clock slew: %s read %.3f ns; %d late loads behind a repeater at %.1f, %.1f um" $name $slew \
        [llength $pins] $x $y]
    }
    if {$held} {
      set_dont_touch [get_nets $name]
    }
    if {$placed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {!$placed} {
      puts [format "clock slew: %s reads %.3f ns with its late loads within 200 um of the driver" $name $slew]
    }
    incr repeaters $placed
  }
  puts "clock slew: $resized drivers made larger, $repeaters repeaters"
  report_eco "after clock net repair"
}

# slew and load repair
repair_design -slew_margin 15 -cap_margin 15
# setup is repaired once more on the extracted wires, for the few paths that detailed routing made longer
repair_timing -setup -setup_margin 0.1
report_eco "after slew, load and setup repair"

# hold repair on sign-off's extraction
# the scan enable is free, so that the paths of both modes are repaired in one pass. the margin covers the change
# of the extracted wires when the repaired nets are routed again.
unset_case_analysis [get_ports scan_en]
report_eco "both modes, before hold repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.1
report_eco "both modes, after hold repair"
read_constraints
report_eco "functional mode, after hold repair"

# unloaded cells
# a cell whose outputs drive nothing is removed, and its driver is looked at again. cells without an output
# (antenna diodes, decap and tap cells) and macros stay.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [loaded $net]} {
        set used 1
      }
    }
    if {!$outputs || $used} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      } else {
        lappend inputs $net
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set changed 1
  }
}
puts "[llength $removed] unloaded cells removed: [join $removed {, }]"

detailed_placement
check_placement -verbose
global_route -end_incremental

# added cells
set after [instance_summary]
set added_hold 0
set added_area 0.0
dict for {name master} $after {
  if {![dict exists $before $name] && [string match hold* $name]} {
    incr added_hold
    set cell [[ord::get_db] findMaster $master]
    set added_area [expr {$added_area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
}
puts [format "hold repair added %d cells, %.1f um2" $added_hold $added_area]

# fill and detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $reports eco_antenna.txt]]
puts "antenna violations after the repair: $antenna_count"
stage_done eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_electrical.txt]
