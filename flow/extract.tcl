set layout $::env(EXTRACT_DEF)
set prefix $::env(EXTRACT_PREFIX)
set_thread_count $::env(THREADS)

# the technology and cell views of the flow
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $layout

# nominal extraction with the kit's rules, the same as sign-off's
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $rules
write_spef $prefix.typ.spef

# rc corners
# sign-off scales the nominal capacitance, ground and coupling alike, by 1.12 at maximum and 0.88 at minimum RC and
# keeps the resistance. adjust_rc scales the extraction itself, not the previous adjustment.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
  write_spef $prefix.$corner.spef
}
