source [file join [file dirname [info script]] setup.tcl]
load_stage eco
set_wire_parasitics
set ::clock_tree_built 1
read_constraints

set final [file join $results final]
file mkdir $final

# layout and netlist
write_def [file join $final $design.final.def]
write_verilog [file join $final $design.final.v]
write_verilog -include_pwr_gnd [file join $final $design.final.pg.v]
write_abstract_lef -bloat_occupied_layers [file join $final $design.lef]
write_sdc [file join $final $design.sdc]

# parasitics
# the platform's rules hold a single nominal model, so both corners get the same extraction
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
foreach corner {slow fast} {
  write_spef [file join $final $design.$corner.spef]
}

# constraints for the timing views
# the driving cells name the slow library and would be counted into every arc of the view
set source [open $::env(SDC_FILE)]
set view_sdc [open [file join $final $design.views.sdc] w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

stage_done final
