lassign $argv job_dir top netlist stages
set libraries [lrange $argv 4 end]
if {![llength $libraries]} {
    puts stderr "usage: tclsh tools/equiv_job.tcl JOB_DIR TOP NETLIST STAGES LIBERTY.."
    exit 2
}
foreach path [list $netlist $stages $job_dir/in/ref.v $job_dir/in/ref.findings {*}$libraries] {
    if {![file exists $path]} {
        puts stderr "equiv_job: $path is missing"
        exit 2
    }
}

# candidate without the scan outputs
# the chains are stitched after synthesis, so their outputs have no counterpart in the reference and are left as wires
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    puts stderr "equiv_job: no module $top in $netlist"
    exit 2
}
set ports {}
foreach port [split [string range $text {*}$header] ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} {
        lappend ports $port
    }
}
set text [string replace $text {*}$header [join $ports ",\n    "]]
if {![regsub {(\n\s*)output(\s+\[16:0\]\s+scan_out\s*;)} $text {\1wire\2} text]} {
    puts stderr "equiv_job: no output scan_out\[16:0\] in $netlist"
    exit 2
}
# cells with no logic function: a cell whose library view has no output or inout pin (fill, decap and the antenna
# diode in a final netlist) is left out of the copy, so that the checker drops nothing by itself; under no_guess
# below it stops at anything else that it would drop or take by default
set physical {}
foreach library $libraries {
    set handle [open $library]
    set liberty [read $handle]
    close $handle
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $liberty]
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i + 1}]] name_from name_to
        set from [lindex $starts [expr {2 * $i}] 0]
        set to [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $liberty]}]
        if {![regexp {direction\s*:\s*"?(output|inout)} [string range $liberty $from $to]]} {
            lappend physical [string range $liberty $name_from $name_to]
        }
    }
}
set physical [lsort -unique $physical]
set left_out {}
foreach cell $physical {
    set removed [regsub -all "\n\\s*$cell\\s+\[^\\s(\]+\\s*\\(\[^;\]*\\);" $text "" text]
    if {$removed} {
        lappend left_out "$cell $removed"
    }
}
if {[llength $left_out]} {
    puts "equiv_job: left out of the copy, cells with no output or inout pin: [join $left_out {, }]"
}

file mkdir $job_dir/in
set handle [open $job_dir/in/$top.v w]
puts -nonewline $handle $text
close $handle

# hints from the synthesis stages
file delete -force $job_dir/in/stages
file copy $stages $job_dir/in/stages

# an x in the reference may take any value only where the source leaves it open
set golden_x free
set handle [open $job_dir/in/ref.findings]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $handle

# job
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries "', '"]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'apb_pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "no_guess: true"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
puts "equiv_job: $job_dir/job.yaml written, golden_x $golden_x"
