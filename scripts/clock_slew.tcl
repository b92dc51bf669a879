set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# corner, mode and limit
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_CORNER JWG_MODE CLOCK_SLEW_LIMIT_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(JWG_MODE)
set limit $::env(CLOCK_SLEW_LIMIT_NS)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "unknown corner '$corner', expected slow, typ or fast"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "the slew limit '$limit' is no positive number of ns"
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) $cell_lib] {
  if {![file readable $file]} {
    fail "$file cannot be read ($corner corner)"
  }
}

# routed design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
  fail "the layout does not read: $message"
}
set block [ord::get_db_block]

# liberty of the corner
# the macros' views are read for the masters that the layout holds, so a corner without a view fails here
read_liberty $cell_lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  set lib $kit/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
  if {![file readable $lib]} {
    fail "$lib cannot be read ($corner corner)"
  }
  read_liberty $lib
}

# constraints and parasitics
# the constraints take SIGNOFF_MODE ahead of JWG_MODE, so it is cleared to keep the mode that this run reports
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  fail "the parasitics do not read: $message"
}

# clock network
# the walk starts at each clock's source ports and passes buffers, inverters, clock gates and muxes. the pins it
# collects are the drivers and loads of every net on the way.
set pins [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    dict set pins [$bterm getName] port
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
set clock_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin_name"
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      dict set pins $name tree
      set output [$inst findITerm [expr {[string match sg13g2_inv* $master_name] ? "Y" : "X"}]]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name] && $pin_name eq "CLK"} {
      dict set pins $name gate
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_mux* $master_name]} {
      dict set pins $name mux
      set output [$inst findITerm X]
    } elseif {[$master isBlock] && [string match *CLK $pin_name]} {
      dict set pins $name macro
      continue
    } elseif {[get_property [get_pins $name] is_register_clock]} {
      dict set pins $name register
      continue
    } else {
      dict set pins $name other
      continue
    }
    dict set pins "[$inst getName]/[[$output getMTerm] getName]" [dict get $pins $name]
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
set sinks 0
dict for {name kind} $pins {
  if {$kind in {register macro}} {
    incr sinks
  }
}
if {$sinks == 0} {
  fail "no register or macro clock pin was found on the clock network"
}

# parasitics of the clock nets
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
set missing {}
foreach net $clock_nets {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend drivers [$bterm getName]
  }
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      lappend missing [$net getName]
    }
  }
}

# slews
# each pin counts with the larger of its rise and fall slew in the max analysis
set over {}
set worst {0.0 ""}
set counts [dict create port 0 tree 0 gate 0 mux 0 register 0 macro 0 other 0]
dict for {name kind} $pins {
  dict incr counts $kind
  set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "$name has no slew"
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
}

set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %g ns" [get_name $clock] [get_property $clock period]]
}
puts [format "clock slew, %s corner, %s mode (%s): %d pins read, worst %.3f ns at %s, %d over the limit of %.3f ns" \
  $corner $mode [join $periods {, }] [dict size $pins] {*}$worst [llength $over] $limit]
puts [format "  %d clock ports, %d buffer and inverter pins, %d clock gate pins, %d mux pins, %d register clock pins,\
 %d macro clock pins, %d other loads" {*}[dict values $counts]]
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts [format "  over %.3f ns %s" {*}$entry]
}
if {[dict get $counts other]} {
  puts "  other loads on the clock network:"
  dict for {name kind} $pins {
    if {$kind eq "other"} {
      puts "    $name"
    }
  }
}

if {[llength $missing]} {
  fail "[llength $missing] clock nets have no parasitics, such as [lrange $missing 0 9]"
}
if {[llength $over]} {
  fail "[llength $over] clock pins are over the slew limit of $limit ns at the $corner corner in $mode mode"
}
puts "pass"
