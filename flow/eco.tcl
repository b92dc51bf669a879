source [file join [file dirname [info script]] setup.tcl]
load_stage route
set_wire_parasitics
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# extracted wires
# sign-off reads the platform's nominal extraction with its capacitance scaled by 1.12 at the slow corner, so the
# repair below keeps a margin of 15% on the nominal figures
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing

# slew and load repair on the routed database
# the fill comes out and the decap cells stay, since remove_fillers would take both
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
# setup is repaired once more on the extracted wires, for the few paths that detailed routing made longer
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose
global_route -end_incremental

# fill and detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $reports eco_antenna.txt]]
puts "antenna violations after the repair: $antenna_count"
stage_done eco

extract_parasitics -ext_model_file $rules -for_timing
tee -quiet -variable setup {report_worst_slack -max -digits 3}
tee -quiet -variable hold {report_worst_slack -min -digits 3}
puts "after the repair: [string trim $setup], [string trim $hold]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_electrical.txt]
