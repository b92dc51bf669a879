set design $::env(FLOW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
if {$view_mode ni {func shift}} {
  error "unknown mode $view_mode of a timing view"
}
set results $::env(RESULTS_DIR)
set final [file join $results final]
set reports [file join $results reports]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# libraries of one corner
# one corner a session, because with several loaded every view takes the slow corner's clock to output
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_db [file join $results final.odb]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

# parasitics and constraints
# the parasitics come first so that the port budgets find the mean clock arrival on real wires, and again after the
# constraints because the port loads reach the timer only with a later read
set spef [file join $final $design.$corner.spef]
set read_sdc_file [file join $reports views_${view_mode}_$corner.sdc]
set liberty_file [file join $final ${design}_${view_mode}_$corner.lib]
read_spef $spef
set ::clock_tree_built 1
set ::env(JWG_MODE) $view_mode
read_sdc [file join $results views.sdc]
read_spef $spef

# the reset pins are asynchronous, and the block bounds their path to the synchronizers itself with a path delay
# that ignores the clock latency. a setup arc against the clock would count the latency of the capture clock into
# that bound, so the view carries no arc for them.
set_false_path -from [get_ports {rst_n apb_presetn}]

# every net with a load carries parasitics
tee -quiet -variable unannotated {report_parasitic_annotation -report_unannotated}
foreach line [split $unannotated \n] {
  if {![string match " *" $line]} {
    continue
  }
  set driver [string trim $line]
  set object [get_pins -quiet $driver]
  if {![llength $object]} {
    set object [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    error "$spef leaves the net of $driver without parasitics"
  }
}

# the constraints as read
# the clock ports must have no driving cell, the data inputs keep theirs, and the mode must be the one asked for
write_sdc $read_sdc_file
set source [open $read_sdc_file]
set written [read $source]
close $source
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {[regexp -line "^set_driving_cell .*\\\[get_ports \\{$name\\}\\\]\$" $written]} {
      error "the clock port $name has a driving cell in the constraints of the timing view"
    }
  }
}
if {![regexp -line {^set_driving_cell .*\[get_ports \{sat_tvalid\}\]$} $written]} {
  error "the data inputs have lost their driving cell in the constraints of the timing view"
}
set test_mode [expr {$view_mode eq "shift"}]
if {![regexp -line "^set_case_analysis $test_mode \\\[get_ports \\{test_mode\\}\\\]\$" $written]} {
  error "the constraints of the timing view are not those of the $view_mode mode"
}

write_timing_model -library_name [file rootname [file tail $liberty_file]] $liberty_file
