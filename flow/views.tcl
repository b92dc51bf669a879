set design jwg
set corner $::env(VIEW_CORNER)
set final [file join $::env(RESULTS_DIR) final]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# one corner a session, because with both loaded the fast view takes the slow clock to output
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_db [file join $::env(RESULTS_DIR) final.odb]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$suffix.lib
}

set ::clock_tree_built 1
read_sdc [file join $final $design.views.sdc]
read_spef [file join $final $design.$corner.spef]

write_timing_model -library_name ${design}_$corner [file join $final ${design}_$corner.lib]
