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
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
puts "equiv_job: $job_dir/job.yaml written, golden_x $golden_x"
