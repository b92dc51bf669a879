source [file join [file dirname [info script]] setup.tcl]
load_stage place
set_wire_parasitics
read_constraints

# clock wire parasitics
# the tree builder prices the nets between its own cells by the clock layers' values, Metal4 and Metal5 as
# set_layer_rc gives them, and not by set_wire_rc -clock. a level may set these for each corner from the routed
# extraction (scripts/clock_rc.py), for this stage alone; signal wires keep their own values.
if {[info exists clock_layer_rc]} {
  foreach {corner layer resistance capacitance} $clock_layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# trunk end
# the die centre lies in a delay line, so the trunk ends at the nearest row south of it that is clear of every
# macro and its halo.
set halo 20.0
set die [$block getDieArea]
set centre_x [expr {[microns [$die xMax]] / 2}]
set centre_y [expr {[microns [$die yMax]] / 2}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
}

proc blocked {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set trunk_x $centre_x
set trunk_y $centre_y
while {[blocked $trunk_x $trunk_y]} {
  set trunk_y [expr {$trunk_y - $row_height}]
}

# clk trunk
# buffers are spaced evenly along the path north from the pin and then west to the trunk end. the trunk nets
# get twice the width and spacing on Metal4 and Metal5.
set trunk_cell sg13g2_buf_16
set trunk_step 250.0
set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [$clk_pin xCenter]]
set pin_y [microns [$clk_pin yCenter]]
set north [expr {$trunk_y - $pin_y}]
set west [expr {abs($pin_x - $trunk_x)}]
set length [expr {$north + $west}]
set stages [expr {int(ceil($length / $trunk_step))}]
# insert_buffer keeps the load net on the loads when the driver is a cell, so each new buffer goes in between
# the previous one and the loads, and the net at its input is the new trunk segment.
set trunk_net clk
set trunk_nets {}
set trunk_buffers {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= $north} {
    set location [list $pin_x [expr {$pin_y + $distance}]]
  } else {
    set location [list [expr {$pin_x + ($trunk_x - $pin_x) * ($distance - $north) / $west}] $trunk_y]
  }
  set buffer [insert_buffer -net $trunk_net -buffer_cell $trunk_cell -location $location \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  lappend trunk_buffers $buffer
  lappend trunk_nets [[[$buffer findITerm A] getNet] getName]
  set trunk_net [[[$buffer findITerm X] getNet] getName]
}

detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
  set_dont_touch [get_nets $net]
}
puts "clk trunk: [join $trunk_nets { -> }] -> $trunk_net"

# clock trees
# the tree builder takes the trunk as given and builds below its last net, balancing the gated branches with
# the rest. the Liberty fanout limit of 8 binds the leaves.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_cells -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.3
report_cts -out_file [file join $reports cts.txt]

# clock nets without a tree
# a clock of few registers can be left to its port or gate, so such a net gets one buffer of its own
proc clock_drivers {} {
  set found {}
  foreach pin [get_pins -hierarchical */GCLK] {
    lappend found [get_full_name [get_nets -of_objects $pin]]
  }
  foreach port {clk apb_pclk} {
    lappend found [get_full_name [get_nets -of_objects [get_ports $port]]]
  }
  return $found
}

foreach name [clock_drivers] {
  set net [$block findNet $name]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $trunk_cell} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
        incr registers
      }
    }
  }
  if {$registers > 0} {
    puts "clock net $name drives $registers registers directly and gets a buffer"
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name clock_leaf -net_name clock_leaf
  }
}

# timing with the tree
# port budgets follow the tree, so the constraints are read again now that clocks are propagated
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# macro clock pins
# the macros may be clocked up to 0.25 ns ahead of the registers. a macro that leads the register mean by more
# than 0.15 ns here gets a buffer in front of its clock pins, because the routed tree reached the macros about
# 0.06 ns earlier than this estimate.
set macro_lead 0.15
set register_total 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set register_mean [expr {$register_total / $register_count}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend groups [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict for {net pins} $groups {
    set lead [expr {$register_mean - [get_property [get_pins [lindex $pins 0]] arrival_max_rise]}]
    if {$lead > $macro_lead} {
      puts [format "%s leads the registers by %.3f ns and gets a clock buffer" [join $pins {, }] $lead]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -buffer_name macro_clock -net_name macro_clock
    }
  }
}
estimate_parasitics -placement

proc worst_slack {delay corner} {
  tee -quiet -variable groups [list report_checks -path_delay $delay -scenes $corner -format slack_only]
  set worst ""
  foreach {- slack} [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+)$} $groups] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_stage {label} {
  tee -quiet -variable total {report_tns -max -digits 3}
  puts [format "%s: setup slow %s ns (%s), hold fast %s ns, hold slow %s ns" $label [worst_slack max slow] \
    [string trim $total] [worst_slack min fast] [worst_slack min slow]]
}
report_stage "after the tree"

# scan enable tree
repair_design -case_ports
report_stage "after design repair"

# setup and hold repair
repair_timing -setup -setup_margin 0.05
report_stage "after setup repair"

# the scan enable is freed for hold repair so that the shift paths into the scan inputs are padded as well.
# the margin of 0.1 ns covers the SRAM address and data hold, which left nothing at sign-off with less.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
read_constraints
report_stage "after hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "placed"

# reports
report_clock_skew -digits 3 > [file join $reports cts_skew.txt]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > [file join $reports cts_setup.txt]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > [file join $reports cts_hold.txt]
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3 > [file join $reports cts_hold_slow.txt]

stage_done cts
