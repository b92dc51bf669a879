source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
set_wire_parasitics
read_constraints
set_routing_layers -signal Metal2-TopMetal1

# global placement
# timing-driven placement is safe here because the scan flops were swapped by odb, not by the DFT commands.
# the control nets over the fanout limit (resets, scan enable, BIST patterns) are held out of its repairs,
# which strung chains of the smallest buffer along them, and get buffer trees of their own after placement.
source [file join [file dirname [info script]] buffer_trees.tcl]
select_tree_nets
hold_tree_nets 1
global_placement -timing_driven -density $place_density
hold_tree_nets 0

# capture registers at the macro pins
# the macros' read data arrives late in the cycle, so each register that a macro output drives is moved to the
# pin, just outside the halo, before the chains are stitched. timing-driven placement may already have put
# buffers or inverter pairs in between, and these move with the register. the detailed placement below makes
# them legal.
proc capture_chain {net} {
  set cells {}
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        return [lappend cells $inst]
      }
      if {[regexp {^sg13g2_(buf|inv)} $master]} {
        lappend cells $inst
        set next [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      }
    }
    set net $next
  }
  return {}
}

if {$capture_at_pins} {
  set block [ord::get_db_block]
  set halo 20.0
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set moved 0
  set missing 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    } else {
      set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set x [lindex [$iterm getAvgXY] 1]
      set chain [capture_chain [$iterm getNet]]
      if {![llength $chain]} {
        incr missing
        continue
      }
      foreach cell $chain {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
      }
      incr moved
    }
  }
  puts "capture registers moved to their macro pins: $moved, macro outputs without one: $missing"
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers
# every signal port gets a buffer beside its pin, so the chip sees one known driver and load at the boundary
buffer_ports -inputs -outputs
# an input that timing-driven global placement has already buffered gets no port buffer from buffer_ports, and its
# pin then drives two or more buffers placed for timing (rst_n at a 48 um south inset). each such input gets one
# buffer at its pin ahead of them.
set port_buffers_added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] < 2} {
    continue
  }
  set all_buffers 1
  foreach iterm $loads {
    if {![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      set all_buffers 0
    }
  }
  if {!$all_buffers} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location $location \
    -buffer_name port_buffer -net_name port_buffer
  incr port_buffers_added
  puts "port buffer added at [$bterm getName] ahead of [llength $loads] buffers"
}
puts "port buffers added after buffer_ports: $port_buffers_added"

# tie cells
# a tie cell a load, beside it, in place of one tie net buffered across the die
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# repair, control trees and legalization
# the nets below each tree root stay under dont_touch from here on, so that later repairs keep the trees as built
select_tree_nets
hold_tree_nets 1
estimate_parasitics -placement
repair_design
build_trees
# the nets at the signal pins are held through the setup repair, which may otherwise take a port buffer out and
# rebuffer its net, leaving the port on logic
if {$place_setup_repair} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      lappend port_nets [$net getName]
    }
  }
  foreach net $port_nets {
    set_dont_touch [get_nets $net]
  }
  repair_timing -setup -setup_margin 0.0
  foreach net $port_nets {
    unset_dont_touch [get_nets $net]
  }
}
detailed_placement
check_placement -verbose

# constraint checks
# The reset synchronizers' first stages take rst_n and apb_presetn under a set_max_delay bound with no input
# delay, which check_setup lists as unconstrained. Such an endpoint is accepted only when every startpoint of
# its fan-in is one of those ports.
set asynchronous_ports {rst_n apb_presetn}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
set open_findings {}
set accepted {}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set in_endpoints 1
    continue
  }
  if {[regexp {^Warning:} $line]} {
    set in_endpoints 0
    lappend open_findings $line
    continue
  }
  if {![info exists in_endpoints] || !$in_endpoints || ![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set starts [lsort -unique [lmap pin [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {get_full_name $pin}]]
  if {[llength $starts] && [llength [lmap start $starts {expr {$start in $asynchronous_ports ? [continue] : $start}}]] == 0} {
    lappend accepted "$endpoint (from [join $starts {, }])"
  } else {
    lappend open_findings "unconstrained endpoint $endpoint (from [join $starts {, }])"
  }
}
foreach item $accepted {
  puts "asynchronous input bounded by set_max_delay: $item"
}
if {[llength $open_findings]} {
  puts $setup_log
  error "the constraints leave endpoints or clocks open:\n[join $open_findings \n]"
}

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu_area}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / $dbu_area}]
}

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > [file join $reports place_setup.txt]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > [file join $reports place_hold.txt]
tee -quiet -variable worst {report_worst_slack -max -digits 3}
tee -quiet -variable total {report_tns -max -digits 3}
set summary [open [file join $reports place.txt] w]
puts $summary [string trim $worst]
puts $summary [string trim $total]
puts $summary [format "cells %.0f um2 on %.0f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $summary

stage_done place
write_verilog [file join $results place.v]
