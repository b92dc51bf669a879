set block [ord::get_db_block]
set clk_chains 16

# clock domain of each scan flop
# an odd number of inverters on the way back to the port would put a falling-edge flop into a chain, which
# is refused.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return {}
      }
      set next [lindex $inputs 0]
      if {[string match sg13g2_inv* $master]} {
        set inverted [expr {!$inverted}]
      }
    }
    set net [$next getNet]
  }
  return {}
}

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[llength $source] != 2 || [lindex $source 1]} {
    error "scan flop [$inst getName] is clocked by no clock port on a rising edge"
  }
  dict set domain_of $inst [lindex $source 0]
  lappend flops $inst
}

# chain ends
# a chain must not end on a synchronizer's first stage, so every flop whose D comes straight from a port, a
# tie cell or a flop of the other clock is kept from the end, as is a flop whose Q already drives a port.
proc unfit_end {inst} {
  set q_net [[$inst findITerm Q] getNet]
  if {[llength [$q_net getBTerms]]} {
    return 1
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL" || [llength [$d_net getBTerms]]} {
    return 1
  }
  foreach iterm [$d_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[dict exists $::domain_of $driver] && [dict get $::domain_of $driver] ne [dict get $::domain_of $inst]} {
      return 1
    }
  }
  return 0
}

# order by location
# a Hilbert curve over the die, so each chain covers a compact patch
set die [$block getDieArea]
set curve_order 10
set curve_side [expr {1 << $curve_order}]
proc hilbert_index {x y} {
  set index 0
  for {set step [expr {$::curve_side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$::curve_side - 1 - $x}]
        set y [expr {$::curve_side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc location_order {insts} {
  set width [expr {double([$::die dx])}]
  set height [expr {double([$::die dy])}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {min($::curve_side - 1, int(([$box xCenter] - [$::die xMin]) / $width * $::curve_side))}]
    set y [expr {min($::curve_side - 1, int(([$box yCenter] - [$::die yMin]) / $height * $::curve_side))}]
    lappend keyed [list [hilbert_index $x $y] [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
}

set clk_flops {}
set pclk_flops {}
foreach inst $flops {
  switch [dict get $domain_of $inst] {
    clk { lappend clk_flops $inst }
    apb_pclk { lappend pclk_flops $inst }
    default { error "scan flop [$inst getName] is clocked from [dict get $domain_of $inst]" }
  }
}
if {[llength $clk_flops] < $clk_chains || [llength $pclk_flops] == 0} {
  error "[llength $clk_flops] clk and [llength $pclk_flops] apb_pclk scan flops are too few for the chains"
}

# chains 0 to 15 share the clk flops within one flop, chain 16 holds the apb_pclk domain
set chains {}
set ordered [location_order $clk_flops]
set base [expr {[llength $ordered] / $clk_chains}]
set longer [expr {[llength $ordered] % $clk_chains}]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [location_order $pclk_flops]

# the end of each chain moves back to its last fit flop
set fitted {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set end $last
  while {$end >= 0 && [unfit_end [lindex $members $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "a chain of [llength $members] flops has no flop fit to end it"
  }
  if {$end != $last} {
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
  }
  lappend fitted $members
}
set chains $fitted

# scan_out ports lose the constant that the netlist gives them
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr loads [llength [[$output getNet] getITerms]]
        incr loads [llength [[$output getNet] getBTerms]]
      }
    }
    if {$loads == 0} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          drop_driver $input
        }
      }
    }
  }
}

# stitching
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    drop_driver $old
    $scan_out disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
}

# chain list
set list_file [open [file join $results scan_chains.tsv] w]
puts $list_file "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $list_file "$chain\t$position\t[dict get $domain_of $inst]\t[$inst getName]"
    incr position
  }
}
close $list_file

set lengths [lmap members [lrange $chains 0 [expr {$clk_chains - 1}]] {llength $members}]
puts "scan chains: clk lengths $lengths, apb_pclk length [llength [lindex $chains end]]"
