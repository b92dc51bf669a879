source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir [file join $results eco]
foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $eco_dir spliced.def]
set block [ord::get_db_block]
set_wire_parasitics
set ::clock_tree_built 1

# extracted wires of the spliced layout, with sign-off's engine and rules
foreach corner {slow fast} {
  read_spef -corner $corner [file join $eco_dir spliced.$corner.spef]
}

# the patch's cells and the paths through them
set patch_cells [get_cells {*eco2_*}]
set patch_pins [get_pins -of_objects $patch_cells]
puts "timing: [llength $patch_cells] cells of the patch"

# the smallest slack of the path groups in a report
proc slack_of {report} {
  set slacks {}
  foreach {- slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $report] {
    lappend slacks $slack
  }
  if {![llength $slacks]} {
    return "none"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# one mode a session, since the constraints of a mode are read once
set mode $::env(JWG_MODE)
read_constraints
set rows {}
foreach corner {slow fast} {
  foreach {check kind} {max setup min hold} {
    tee -quiet -variable all [list report_checks -path_delay $check -scenes $corner -digits 3]
    tee -quiet -variable through [list report_checks -path_delay $check -scenes $corner -digits 3 \
      -through $patch_pins]
    tee -quiet -variable into [list report_checks -path_delay $check -scenes $corner -digits 3 \
      -to $patch_pins]
    set report [file join $eco_dir timing_${mode}_${corner}_$kind.txt]
    set stream [open $report w]
    puts $stream "# worst path of the layout\n$all\n# worst path through the patch\n$through\n# worst path into the patch\n$into"
    close $stream
    set patch_slack [slack_of $through]
    set into_slack [slack_of $into]
    if {$into_slack ne "none" && ($patch_slack eq "none" || $into_slack < $patch_slack)} {
      set patch_slack $into_slack
    }
    lappend rows [list $mode $corner $kind [slack_of $all] $patch_slack]
    puts [format "timing: %-5s %-4s %-5s worst %8s ns, through the patch %8s ns" $mode $corner $kind \
      [slack_of $all] $patch_slack]
  }
}
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set stream [open [file join $eco_dir electrical_$mode.txt] w]
puts $stream $electrical
close $stream
puts "timing: $mode electrical violators: [regexp -all -line {VIOLATED} $electrical]"
set stream [open [file join $eco_dir timing_$mode.tsv] w]
puts $stream "mode\tcorner\tcheck\tworst_ns\tpatch_ns"
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
