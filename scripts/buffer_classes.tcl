set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {BUFFER_LAYOUT BUFFER_SYNTH_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$::env($name) cannot be read"
  }
}

# layout
# a database is read as it is, a DEF with the technology and cell views
set layout $::env(BUFFER_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} message]} {
    fail "$layout does not read: $message"
  }
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
  }
  if {[catch {read_def $layout} message]} {
    fail "$layout does not read: $message"
  }
}
set block [ord::get_db_block]

# cells of synthesis
# instance names are compared without escapes, since the netlist and the layout escape them differently
set file [open $::env(BUFFER_SYNTH_NETLIST)]
set synthesized [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[^\s(]+)\s*\(} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $file
if {[dict size $synthesized] == 0} {
  fail "no cell instance found in $::env(BUFFER_SYNTH_NETLIST)"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  return [$inst findITerm A]
}

proc buffer_output {inst} {
  return [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock nets
# clk and apb_pclk are followed through buffers, inverters and clock gates, which also gives each register its
# clock domain
set clock_domain [dict create]
foreach port {clk apb_pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_domain [$net getName]]} {
      continue
    }
    dict set clock_domain [$net getName] $port
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      if {[is_buffer $inst]} {
        set output [buffer_output $inst]
      } elseif {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# root of a net
# the driver found behind every buffer and inverter in series, with the number of them on the way
set roots [dict create]

proc root_of {net} {
  set chain {}
  set depth 0
  while {1} {
    set name [$net getName]
    if {[dict exists $::roots $name]} {
      lassign [dict get $::roots $name] root_net root_driver depth
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [[buffer_input [$driver getInst]] getNet] eq "NULL"} {
      set root_net $name
      if {$driver ne ""} {
        set root_driver "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      } elseif {[llength [$net getBTerms]]} {
        set root_driver "port [[lindex [$net getBTerms] 0] getName]"
      } else {
        set root_driver "no driver"
      }
      set depth 0
      break
    }
    lappend chain $name
    if {[llength $chain] > 10000} {
      fail "the buffers behind $name form a loop"
    }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  foreach name [lreverse $chain] {
    incr depth
    dict set ::roots $name [list $root_net $root_driver $depth]
  }
  if {![dict exists $::roots [$net getName]]} {
    dict set ::roots [$net getName] [list $root_net $root_driver 0]
  }
  return [list $root_net $root_driver]
}

# loads behind a root
# every pin and port reached from the root net through buffers and inverters
set loads [dict create]

proc loads_of {root_net} {
  if {[dict exists $::loads $root_net]} {
    return [dict get $::loads $root_net]
  }
  set summary [dict create total 0 clk_reset 0 apb_reset 0 gate_enable 0 output_port 0]
  set pending [list [$::block findNet $root_net]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr summary output_port
        dict incr summary total
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [buffer_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      dict incr summary total
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [dict exists $::clock_domain [$clock_net getName]]} {
          set domain [dict get $::clock_domain [$clock_net getName]]
          dict incr summary [expr {$domain eq "clk" ? "clk_reset" : "apb_reset"}]
        }
      } elseif {$pin eq "GATE" && [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        dict incr summary gate_enable
      }
    }
  }
  dict set ::loads $root_net $summary
  return $summary
}

# classes
# a buffer takes the first class that fits, in the order of the table. reset nets are known by their root
# (a reset port or synchronizer) or by driving reset pins with at least half their loads. tie cells are
# counted apart, because the registers without reset take their reset pin from one.
set classes {
  tie "tie cells"
  core_reset "core reset"
  apb_reset "APB reset"
  scan_enable "scan enable"
  test_mode "test mode"
  gate_enable "clock-gate enables"
  clock_tree "clock tree"
  hold "hold repair"
  port "port buffers"
  data "long data wires"
}

proc classify {inst root_net root_driver} {
  set summary [loads_of $root_net]
  set total [dict get $summary total]
  set name [$inst getName]
  set root_inst [$::block findInst [lindex [split $root_driver /] 0]]
  if {$root_inst ne "NULL" && [string match sg13g2_tie* [[$root_inst getMaster] getName]]} {
    return tie
  }
  if {$root_driver eq "port rst_n" || [string match u_reset_sync.* $root_driver] \
      || ($total > 0 && 2 * [dict get $summary clk_reset] >= $total)} {
    return core_reset
  }
  if {$root_driver eq "port apb_presetn" || [string match u_apb_bridge.u_apb_reset_sync.* $root_driver] \
      || ($total > 0 && 2 * [dict get $summary apb_reset] >= $total)} {
    return apb_reset
  }
  if {$root_driver eq "port scan_en"} {
    return scan_enable
  }
  if {$root_driver eq "port test_mode"} {
    return test_mode
  }
  if {[dict get $summary gate_enable]} {
    return gate_enable
  }
  if {[dict exists $::clock_domain $root_net]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match {port *} $root_driver] || [dict get $summary output_port] \
      || [regexp {^(input|output)[0-9]} $name]} {
    return port
  }
  return data
}

set results [dict create]
foreach {class label} $classes {
  dict set results $class [dict create count 0 area 0.0 cells {} depth 0 chain ""]
}
set inserted 0
set synthesis_buffers 0
set unloaded {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set output [[buffer_output $inst] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
    lappend unloaded [$inst getName]
  }
  if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
    incr synthesis_buffers
    continue
  }
  incr inserted
  set input [[buffer_input $inst] getNet]
  if {$input eq "NULL"} {
    fail "buffer [$inst getName] has no input net"
  }
  lassign [root_of $input] root_net root_driver
  set depth [expr {[lindex [dict get $roots [$input getName]] 2] + 1}]
  set class [classify $inst $root_net $root_driver]
  set master [$inst getMaster]
  set entry [dict get $results $class]
  dict incr entry count
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set entry area [expr {[dict get $entry area] + $area}]
  set cells [dict get $entry cells]
  dict incr cells [$master getName]
  dict set entry cells $cells
  if {$depth > [dict get $entry depth]} {
    dict set entry depth $depth
    dict set entry chain "$root_net (from $root_driver) to [$inst getName]"
  }
  dict set results $class $entry
}
if {$inserted == 0} {
  fail "no buffer or inverter in $layout is new against synthesis"
}

# report
puts [format "%s: %d buffers, inverters and delay cells added after synthesis, %d kept from synthesis" \
  [file tail $layout] $inserted $synthesis_buffers]
puts [format "%-20s %6s %10s  %s" class count "area um2" "longest chain"]
set total_area 0.0
foreach {class label} $classes {
  set entry [dict get $results $class]
  set total_area [expr {$total_area + [dict get $entry area]}]
  set chain [expr {[dict get $entry count] ? "[dict get $entry depth] in series, [dict get $entry chain]" : "-"}]
  puts [format "%-20s %6d %10.1f  %s" $label [dict get $entry count] [dict get $entry area] $chain]
}
puts [format "%-20s %6d %10.1f" total $inserted $total_area]
puts "cell types by class:"
foreach {class label} $classes {
  set cells [dict get $results $class cells]
  if {[dict size $cells]} {
    set text {}
    foreach master [lsort [dict keys $cells]] {
      lappend text "$master [dict get $cells $master]"
    }
    puts "  $label: [join $text {, }]"
  }
}
puts "[llength $unloaded] buffers and inverters drive no load: [lrange $unloaded 0 9]"
# the last stage removes unloaded cells, so the final layout must have none
if {[info exists ::env(BUFFER_ALL_LOADED)] && $::env(BUFFER_ALL_LOADED) && [llength $unloaded]} {
  fail "[llength $unloaded] buffers or inverters of [file tail $layout] drive no load"
}
