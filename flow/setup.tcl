set design $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] levels $design.tcl]
set results $::env(RESULTS_DIR)
set reports [file join $results reports]
file mkdir $reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell
set sram_lib $kit/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# the sign-off command reads the OpenROAD platform's technology and cell views, so the flow uses the same
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lef_files [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lef_files $sram_lib/lef/$master.lef
}

set_thread_count $::env(THREADS)

# corners
define_corners slow fast
read_liberty -corner slow $cell_lib/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_lib/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/lib/${master}_fast_1p32V_m55C.lib
}

# the smallest buffer and inverter are left to synthesis. as repeaters they made chains of dozens on long and
# high-fanout nets, since each one met the Liberty slew limit of 2.5 ns alone.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
  sg13g2_buf_1 sg13g2_inv_1}

proc load_stage {previous} {
  read_db [file join $::results $previous.odb]
}

# wire parasitics
# layer values follow the correlation of the OpenROAD flow's IHP platform, rounded. its Metal1 capacitance came
# out negative, so Metal1 takes the LEF's area and edge capacitance at minimum width instead.
proc set_wire_parasitics {} {
  foreach {layer resistance capacitance} {
    Metal1 8.55e-03 6.88e-05
    Metal2 2.54e-03 1.69e-04
    Metal3 1.54e-03 1.83e-04
    Metal4 6.31e-04 1.66e-04
    Metal5 6.84e-04 8.57e-05
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

proc read_constraints {} {
  tee -variable log [list read_sdc $::env(SDC_FILE)]
  set findings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $log]
  if {[llength $findings]} {
    error "the constraints do not read cleanly:\n[join $findings \n]"
  }
}

proc stage_done {stage} {
  write_db [file join $::results $stage.odb]
  write_def [file join $::results $stage.def]
}
