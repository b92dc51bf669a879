lassign $argv file_list sdc_file out_dir top
set arguments [lrange $argv 4 end]
if {$top eq ""} {
    error "usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR TOP \[NAME=VALUE ...\] \[FILE ...\]"
}
file mkdir $out_dir

set_thread_count 8

# libraries, macros last so that the cells set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to layout or not wanted at all
# scan flops are swapped in after the floorplan, and clock gates come only from the source.
# flops of drive 2 are barred because layout bars their scan twins.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dfrbpq_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
}

# sources
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes -include [file join [file dirname $file_list] $folder]
    } elseif {[string match {[-+]*} $line]} {
        error "synth.tcl: $file_list: option '$line' is not understood"
    } else {
        lappend sources [file join [file dirname $file_list] $line]
    }
}
close $handle

# a level's own top follows the block's files, and its parameters are given as NAME=VALUE
set parameters {}
foreach argument $arguments {
    if {[string match *=* $argument]} {
        lappend parameters -parameter $argument
    } else {
        lappend sources $argument
    }
}
read_rtl -top $top {*}$parameters {*}$includes {*}$sources

# registers stay as written, each with the polarity of the source
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# keep the module grouping for the per-unit counts, optimizing across the borders as in a flat build
set_keep_hierarchy -all -across

# constraints of the functional mode
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(JWG_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# aim 5% past the layout's late derate, which leaves placement and wires some room
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

# netlist
write_netlist -flat -paths $out_dir/$top.synth.v

# reports
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/setup.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# cells by unit and module, with buffers, ties and macros left out of the logic count
set totals [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set buffer [get_property [get_property $cell liberty_cell] is_buffer]
    set logic [expr {!$buffer && ![string match sg13g2_tie* $master] && ![get_property $cell is_macro]}]
    set register [string match sg13g2_*df* $master]
    set levels [lrange [split $name /] 0 end-1]
    set paths [list $top]
    for {set depth 1} {$depth <= [llength $levels]} {incr depth} {
        lappend paths [join [lrange $levels 0 [expr {$depth - 1}]] /]
    }
    foreach path $paths {
        set counts [expr {[dict exists $totals $path] ? [dict get $totals $path] : {cells 0 logic 0 registers 0 area 0.0}}]
        dict incr counts cells
        dict incr counts logic $logic
        dict incr counts registers $register
        dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
        dict set totals $path $counts
    }
}
set report [open $out_dir/units.txt w]
puts $report [format "%-48s %8s %8s %8s %12s" path cells logic regs area_um2]
foreach path [lsort [dict keys $totals]] {
    set counts [dict get $totals $path]
    puts $report [format "%-48s %8d %8d %8d %12.1f" $path {*}[dict values $counts]]
}
close $report
