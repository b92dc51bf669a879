source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir [file join $results eco]

# new paths against the repair stage's margins
# a path of the patch under them would need a repair round, with its own placement and splice, which this
# stage does not make: it stops and names the case instead
set setup_margin 0.1
set misses {}
foreach mode {func shift} {
  set source [open [file join $eco_dir timing_$mode.tsv]]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] - corner check worst patch
    if {$patch eq "none"} {
      lappend misses "$mode $corner $check: no path through the patch"
      continue
    }
    set margin [expr {$check eq "hold" ? $hold_margin : $setup_margin}]
    if {$patch < $margin} {
      lappend misses "$mode $corner $check: $patch ns through the patch, under the margin of $margin ns"
    }
  }
  close $source
  set source [open [file join $eco_dir electrical_$mode.txt]]
  set electrical [read $source]
  close $source
  if {[regexp -line {VIOLATED} $electrical]} {
    lappend misses "$mode: slew, load or fanout violations"
  }
}
if {[llength $misses]} {
  error "the new paths need repair:\n[join $misses \n]"
}
puts "finish: every new path meets the hold margin of $hold_margin ns and the setup margin of $setup_margin ns, no repair"

foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $eco_dir spliced.def]
stage_done eco
