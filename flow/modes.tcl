source [file join [file dirname [info script]] setup.tcl]
load_stage final
set final [file join $results final]
set view_mode $::env(VIEW_MODE)

# parasitics before the constraints, so that the port budgets find the mean clock arrival on real wires
foreach corner {slow fast} {
  read_spef -corner $corner [file join $final $design.$corner.spef]
}
set ::clock_tree_built 1
set ::env(JWG_MODE) $view_mode
read_constraints

set sdc_file [file join $final $design.$view_mode.sdc]
write_sdc $sdc_file

# the file must hold the mode that was asked for
set source [open $sdc_file]
set written [read $source]
close $source
set test_mode [expr {$view_mode eq "shift"}]
if {![regexp -line "^set_case_analysis $test_mode \\\[get_ports \\{test_mode\\}\\\]\$" $written]} {
  file delete $sdc_file
  error "$sdc_file does not hold the $view_mode mode"
}
