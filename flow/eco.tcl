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

# slew and load repair on the routed database
# the fill comes out and the decap cells stay, since remove_fillers would take both
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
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
