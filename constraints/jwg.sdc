source /opt/signoff/sdc.tcl

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(JWG_MODE)]} {
    set mode $::env(JWG_MODE)
}
if {$mode ni {func shift}} {
    error "jwg.sdc: unknown mode '$mode', expected func or shift"
}
set shift [expr {$mode eq "shift"}]

# clocks
# a second read after the clock tree keeps a clock of the same period rather than defining it anew
set periods [dict create clk [expr {$shift ? 40.0 : 8.51}] apb_pclk [expr {$shift ? 40.0 : 20.0}]]
dict for {name period} $periods {
    set existing [get_clocks -quiet $name]
    if {![llength $existing] || [get_property $existing period] != $period} {
        create_clock -name $name -period $period [get_ports $name]
    }
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$shift} {
    # test_mode is high for the whole shift, which bypasses the reset synchronizers and holds the macro enables low
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # both resets stay released while the chains shift, otherwise the chains would be cleared
    set_case_analysis 1 [get_ports {rst_n apb_presetn}]
} else {
    # test_mode is tied low in the application, which selects the synchronized resets
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is tied low in the application, so no flop takes its scan input
    set_case_analysis 0 [get_ports scan_en]
}

# design rules
# data transitions are held to 1.2 ns at every corner, and the clock network to 0.25 ns. that is about 0.18 ns at
# the typical corner, over sign-off's 150 ps rule for clock pins, which binds the register clock pins there. the
# fanout limit repeats the cells' own.
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [get_ports {dac_tvalid dac_tdata[*]}]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# port budgets count from the mean clock arrival at the registers
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival apb_pclk]

# satellite stream
set sat_ports [get_ports {sat_tvalid sat_tdata[*]}]
set_input_delay {*}$on_clk -max [expr {$shift ? 8.0 : 3.8}] $sat_ports
set_input_delay {*}$on_clk -min 0.0 $sat_ports

# epoch
set_input_delay {*}$on_clk -max [expr {$shift ? 8.0 : 3.4}] [get_ports epoch]
set_input_delay {*}$on_clk -min 0.0 [get_ports epoch]

# dac stream
set dac_ports [get_ports {dac_tvalid dac_tdata[*]}]
set_output_delay {*}$on_clk -max [expr {$shift ? 8.0 : 4.3}] $dac_ports
set_output_delay {*}$on_clk -min 0.0 $dac_ports

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 8.0 $apb_inputs
set_input_delay {*}$on_pclk -min 0.0 $apb_inputs
set_output_delay {*}$on_pclk -max 8.0 $apb_outputs
set_output_delay {*}$on_pclk -min 0.0 $apb_outputs

# test ports
set test_delay [expr {$shift ? 8.0 : 4.0}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_test_inputs [get_ports [concat test_mode scan_en $clk_scan_in]]
set_input_delay {*}$on_clk -max $test_delay $clk_test_inputs
set_input_delay {*}$on_clk -min 0.0 $clk_test_inputs
set_output_delay {*}$on_clk -max $test_delay [get_ports $clk_scan_out]
set_output_delay {*}$on_clk -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$on_pclk -max $test_delay [get_ports {scan_in[16]}]
set_input_delay {*}$on_pclk -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$on_pclk -max $test_delay [get_ports {scan_out[16]}]
set_output_delay {*}$on_pclk -min 0.0 [get_ports {scan_out[16]}]

# reset pins
if {!$shift} {
    # rst_n and apb_presetn are asynchronous and reach only synchronizer flops, so they carry no input delay.
    # the bound keeps the arrival at the synchronizers of both clocks within one clk period.
    set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
    # the synchronizers resolve the release, so there is no hold relation to the pins
    set_false_path -hold -from [get_ports {rst_n apb_presetn}]
}

# clock domain crossings
# clk and apb_pclk are asynchronous, and every crossing is a synchronizer or a held word that is read only after
# its synchronized request, so each is bounded to one clk period rather than cut
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# the same bound for the request, address and write data that the bridge hands to the core
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# there is no hold relation between asynchronous clocks, the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# likewise from the apb side
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
