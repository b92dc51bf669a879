# Length of every clock net as the placement estimate sees it, at a stage's database.
#
# Run in the flow's environment (FLOW_LEVEL, RESULTS_DIR, THREADS, SDC_FILE) with ESTIMATE_STAGE (a stage's
# database, such as cts) and ESTIMATE_OUT. Every layer and wire kind is priced at 1e-6 pF/um, so that a net's
# estimated wire capacitance in pF, times 1e6, is its estimated length in um. scripts/clock_rc.py compares these
# lengths with the routed ones. The tool warns that 1e-6 pF/um is far below real wires; that is the point here.
source [file join [file dirname [info script]] .. flow setup.tcl]
foreach name {ESTIMATE_STAGE ESTIMATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
load_stage $::env(ESTIMATE_STAGE)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set_layer_rc -layer $layer -resistance 1e-4 -capacitance 1e-6
}
set_wire_rc -clock -resistance 1e-4 -capacitance 1e-6
set_wire_rc -signal -resistance 1e-4 -capacitance 1e-6
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set out [open $::env(ESTIMATE_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  tee -quiet -variable text [list report_net -digits 6 -corner slow [get_nets $name]]
  if {![regexp {Wire capacitance:\s+(\S+)} $text - wire]} {
    puts "FAIL no wire capacitance reported for $name"
    exit 1
  }
  puts $out [format "%s %.1f" $name [expr {$wire * 1e6}]]
  incr count
}
close $out
puts "clock nets written: $count"
