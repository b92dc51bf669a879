set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# limits of the specification, in ns
set max_insertion 3.0
set max_skew 0.6
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
  set max_insertion $::env(CLOCK_MAX_INSERTION)
}
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
  set max_skew $::env(CLOCK_MAX_SKEW)
}
set worst_count 10

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# design at the slow corner
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
  fail "the layout does not read: $message"
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  fail "the layout holds no cells"
}

# sinks of the clk tree
# the walk goes from the port through buffers, inverters and clock gates. every other pin that it reaches must
# be the clock pin of a register or a macro. the macros' BIST clock pins have no timing check in the
# functional mode, so a macro pin counts by its name.
set sinks {}
set pending [list [$block findNet clk]]
set seen [dict create]
set gate_cells 0
set tree_cells 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr tree_cells
      lappend pending [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gate_cells
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[[$inst getMaster] isBlock] && [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend sinks $pin_name
    } elseif {[get_property [get_pins $pin_name] is_register_clock]} {
      lappend sinks $pin_name
    } else {
      fail "clk reaches $pin_name, which is no clock pin of a register or macro"
    }
  }
}
if {[llength $sinks] == 0} {
  fail "the clk tree reaches no register"
}

# arrivals
# both figures use the late arrival of the rising edge with the constraints' derates, so the skew is the
# spread of arrivals that the tree gives and not the early and late derate between two sinks.
set arrivals {}
set macro_arrivals {}
set register_total 0.0
set register_count 0
foreach pin $sinks {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "$pin has no clock arrival"
  }
  lappend arrivals [list $pin $arrival]
  set inst [lindex [split $pin /] 0]
  if {[[[$block findInst $inst] getMaster] isBlock]} {
    lappend macro_arrivals [list $pin $arrival]
  } else {
    set register_total [expr {$register_total + $arrival}]
    incr register_count
  }
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set insertion $latest
set skew [expr {$latest - $earliest}]
set register_mean [expr {$register_total / max($register_count, 1)}]

puts [format "clk tree: %d sinks (%d macro clock pins), %d buffers and inverters, %d clock gates" \
  [llength $sinks] [llength $macro_arrivals] $tree_cells $gate_cells]
puts [format "insertion delay %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" $insertion $max_insertion $skew $max_skew]
puts [format "sink arrivals %.3f to %.3f ns, register mean %.3f ns" $earliest $latest $register_mean]
puts "latest sinks:"
foreach entry [lrange [lreverse $arrivals] 0 [expr {$worst_count - 1}]] {
  puts [format "  %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "earliest sinks:"
foreach entry [lrange $arrivals 0 [expr {$worst_count - 1}]] {
  puts [format "  %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "macro clock pins against the register mean:"
foreach entry [lsort -real -index 1 $macro_arrivals] {
  puts [format "  %.3f (%+.3f) %s" [lindex $entry 1] [expr {[lindex $entry 1] - $register_mean}] [lindex $entry 0]]
}

if {$insertion > $max_insertion || $skew > $max_skew} {
  fail [format "insertion delay %.3f ns or skew %.3f ns is over its limit" $insertion $skew]
}
puts "pass"
