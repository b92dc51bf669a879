source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set_wire_parasitics
set ::clock_tree_built 1
read_constraints

proc report_timing_state {label} {
  tee -quiet -variable setup {report_worst_slack -max -digits 3}
  tee -quiet -variable total {report_tns -max -digits 3}
  tee -quiet -variable hold {report_worst_slack -min -digits 3}
  puts "$label: [string trim $setup], [string trim $total], [string trim $hold]"
}

# layers
# signals stay off TopMetal2, which belongs to the chip. clock nets above the leaves keep to Metal4 and Metal5.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# global route
# Metal2 is reduced most because its pin access crowds the detailed router, and the wide upper layers only a
# little.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file [file join $reports congestion.rpt]

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 10
global_connect
detailed_placement
check_placement -verbose

# timing at global route
# the wires of the global route read worse than the placement estimate, so hold is repaired again here with the
# scan enable free, as after the tree
estimate_parasitics -global_routing
report_timing_state "global route"
global_route -start_incremental
# slew and load are repaired on the routed estimate with a margin, since the extracted wires of long nets
# came out up to 18% over Liberty's limits after a placement-time repair alone
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
read_constraints
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_state "global route, repaired"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > [file join $reports groute_setup.txt]
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > [file join $reports groute_hold.txt]
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 3 > [file join $reports groute_hold_slow.txt]
write_db [file join $results groute.odb]

# decoupling
# decap cells go in after the repairs at global route and before detailed routing, where the analysis of each
# rail fed at its block pins finds the drop. capacitance is the gate area in the cells' netlist at an oxide
# capacitance of 15.4 fF/um2, so 44 fF for decap_8 and 22 fF for decap_4.
set block [ord::get_db_block]
foreach rail {VDD VSS} {
  set sources [file join $results $rail.vsrc]
  set stream [open $sources w]
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $stream [format "%.3f, %.3f, %.3f, 1.2" [ord::dbu_to_microns [$box xCenter]] \
        [ord::dbu_to_microns [$box yCenter]] [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]]
    }
  }
  close $stream
}
set decap_cells {sg13g2_decap_8 44.0 sg13g2_decap_4 22.0}
analyze_power_grid -net VDD -vsrc [file join $results VDD.vsrc]
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
set decap_count 0
set decap_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    incr decap_count
    set decap_total [expr {$decap_total + [dict get $decap_cells $master]}]
  }
}
puts [format "decap cells: %d, %.1f pF between VDD and VSS" $decap_count [expr {$decap_total / 1000.0}]]

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $reports antenna.txt]]
puts "antenna violations after detailed route: $antenna_count"

report_wire_length -summary > [file join $reports route_wire_length.txt]
stage_done route

# timing on the routed wires
# extraction comes after the database is written, because it drops the router's patches
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
report_timing_state "detailed route, extracted"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 > [file join $reports route_setup.txt]
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > [file join $reports route_hold.txt]
