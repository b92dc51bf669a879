# region utilization bands on the routed design, in percent
# the south-east lies farthest from every supply tap and holds the rails' worst drop, so it is held under the
# block's 53% and the two columns above it
set region_bands {
  "west column" {50.0 60.0}
  "middle column" {50.0 60.0}
  "south-east" {44.0 52.0}
}

# level settings of the flow: number of sources, strips beside the columns, capture placement
set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] .. flow levels $level.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# targets
# On the placed design utilization is taken before the clock tree and timing repair, which add up to a fifth,
# so the band around the 53% target reaches down to 44%. On the routed design the whole block is held to 53%
# within a point, and each region to its band in the table at the top. Fill cells are not counted.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set placed_floor 44.0
set block_band [expr {$routed ? {52.0 54.0} : {44.0 60.0}}]
set keepout_share 0.12
set halo 20.0
set min_channel 100.0
set clk_chains 16
set dac_band {100.0 800.0}
set signal_pin_layers {Metal2 Metal3}
set supply_layer TopMetal1
set supply_taps {south 0.125 W/8 south 0.375 3W/8 south 0.625 5W/8 west 0.25 H/4 west 0.75 3H/4}
set tap_tolerance 0.5
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set grid [$tech getManufacturingGrid]
set keepout_side [expr {ceil(sqrt($keepout_share * $die_width * $die_height) / [microns $grid] - 1e-6) * [microns $grid]}]
set keepout [odb::Rect]
$keepout init [dbu [expr {$die_width - $keepout_side}]] [dbu [expr {$die_height - $keepout_side}]] [$die xMax] [$die yMax]

proc inside {outer inner} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] \
    && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) \
    && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

proc rect {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}

proc box_rect {box} {
  return [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bloat {box amount} {
  set step [dbu $amount]
  return [rect [expr {[$box xMin] - $step}] [expr {[$box yMin] - $step}] \
    [expr {[$box xMax] + $step}] [expr {[$box yMax] + $step}]]
}

proc clip {box limit} {
  return [rect [expr {max([$box xMin], [$limit xMin])}] [expr {max([$box yMin], [$limit yMin])}] \
    [expr {min([$box xMax], [$limit xMax])}] [expr {min([$box yMax], [$limit yMax])}]]
}

# area covered by a set of rectangles, counted once where they overlap
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_rect [$blockage getBBox]]
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_rect [$inst getBBox]]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is placed in [$inst getOrient], only R0 and MX face its pins to a channel"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {![inside $core $box]} {
    fail "macro $name lies outside the core"
  }
  set covered 0
  set wanted [clip [bloat $box $halo] $core]
  foreach blockage $blockages {
    if {[inside $blockage $wanted]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no placement halo of $halo um"
  }
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set channel_end [expr {$pins_up ? [$core yMax] : [$core yMin]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [box_rect [$other getBBox]]
    if {[overlap [bloat $box [expr {$halo - 0.001}]] $other_box]} {
      fail "macros $name and [$other getName] stand closer than one halo"
    }
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
      if {$pins_up && [$other_box yMin] >= [$box yMax]} {
        set channel_end [expr {min($channel_end, [$other_box yMin])}]
      } elseif {!$pins_up && [$other_box yMax] <= [$box yMin]} {
        set channel_end [expr {max($channel_end, [$other_box yMax])}]
      }
    }
  }
  set channel [microns [expr {abs($channel_end - ($pins_up ? [$box yMax] : [$box yMin]))}]]
  if {$channel < $min_channel} {
    fail "macro $name faces its pins to a channel of $channel um, under $min_channel um"
  }
}
if {[llength $macros] != 3 * $level_sources + 1} {
  fail "the layout has [llength $macros] macros, level $level needs [expr {3 * $level_sources + 1}] for $level_sources sources"
}
pass "[llength $macros] macros checked for orientation, grid, halo and channel"

# keep-out
set keepout_text [format "x %.1f to %.1f, y %.1f to %.1f" [microns [$keepout xMin]] $die_width \
  [microns [$keepout yMin]] $die_height]
foreach inst [$block getInsts] {
  if {[overlap [box_rect [$inst getBBox]] $keepout]} {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
set placement_blocked 0
foreach blockage $blockages {
  if {[inside $blockage $keepout]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "the keep-out ($keepout_text) has no placement blockage"
}
foreach layer_name $block_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [inside [box_rect $box] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "the keep-out has no routing blockage on $layer_name"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_rect $box] $keepout]} {
        fail "supply wire of [$net getName] enters the keep-out at [microns [$box xMin]] [microns [$box yMin]]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_rect $box] $keepout]} {
        fail "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
pass "keep-out $keepout_text checked for cells, metal and blockages"

# regions
set west_macros {}
set middle_edge 0
foreach inst $macros {
  set box [box_rect [$inst getBBox]]
  if {[microns [$box xMin]] < $die_width / 4} {
    lappend west_macros $box
  }
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set middle_edge [expr {max($middle_edge, [$box xMax])}]
  }
}
set west_edge 0
foreach box $west_macros {
  set west_edge [expr {max($west_edge, [$box xMax])}]
}
set west_end [expr {$west_edge + [dbu [expr {$halo + $west_strip}]]}]
set middle_end [expr {$middle_edge + [dbu [expr {$halo + $middle_strip}]]}]
set west_region [rect [$die xMin] [$die yMin] $west_end [$die yMax]]
set middle_region [rect $west_end [$die yMin] $middle_end [$die yMax]]
set east_region [rect $middle_end [$die yMin] [$die xMax] [$die yMax]]

# utilization
# taken overall and in each region, on the core area that macros, halos and the keep-out leave
set taken {}
foreach inst $macros {
  lappend taken [bloat [box_rect [$inst getBBox]] $halo]
}
lappend taken $keepout

proc free_area {region} {
  set area [clip $region $::core]
  set parts {}
  foreach box $::taken {
    if {[overlap $box $area]} {
      lappend parts [clip $box $area]
    }
  }
  return [expr {[microns [$area dx]] * [microns [$area dy]] - [union_area $parts]}]
}

proc cell_area {region} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$master isBlock] && $x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

foreach {label region} [list "whole block" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    "west column" $west_region "middle column" $middle_region "south-east" $east_region] {
  set cells [cell_area $region]
  set free [free_area $region]
  set utilization [expr {100.0 * $cells / $free}]
  set text [format "%s utilization %.1f%% (%.0f um2 of cells on %.0f um2 left by macros, halos and keep-out)" \
    $label $utilization $cells $free]
  if {$label eq "whole block"} {
    set band $block_band
  } elseif {$routed} {
    set band [dict get $region_bands $label]
  } else {
    set band [list $placed_floor [lindex [dict get $region_bands $label] 1]]
  }
  if {$utilization < [lindex $band 0] || $utilization > [lindex $band 1]} {
    fail "$text, outside [lindex $band 0] to [lindex $band 1]%"
  } else {
    pass $text
  }
}

# pins
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_pin_layers} {
    fail "port $name is on $layer"
  }
  set on_west [expr {[$box xMin] == [$die xMin]}]
  set on_east [expr {[$box xMax] == [$die xMax]}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  if {[string match sat_* $name] || $name eq "epoch"} {
    set level 1
    foreach macro $west_macros {
      if {[$box yMax] > [$macro yMin] - [dbu $halo] && [$box yMin] < [$macro yMax] + [dbu $halo]} {
        set level 0
      }
    }
    if {!$on_west || !$level} {
      fail "port $name is not on the west edge level with a channel"
    }
  } elseif {[string match dac_* $name]} {
    if {!$on_east || [microns [$box yMin]] < [lindex $dac_band 0] || [microns [$box yMax]] > [lindex $dac_band 1]} {
      fail "port $name is not on the east edge between y = [join $dac_band { and }] um"
    }
  } elseif {[regexp {^(apb_|scan_|test_mode$|clk$|rst_n$)} $name]} {
    if {!$on_south || [$box xMin] < $middle_end} {
      fail "port $name is not on the south edge east of the middle column"
    }
  } else {
    fail "port $name has no side in the floorplan"
  }
}
pass "$signal_pins signal pins checked for side and layer"

# supply pins
# each rail has exactly one TopMetal1 pin at each tap. the south taps lie on the bus below the core and the west
# taps on the first strap, within 40 um of the core edge.
set supply_failures [llength $failures]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [$bterm getName] ni {VDD VSS}} {
    fail "supply port [$bterm getName] is neither VDD nor VSS"
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no block pin for $net_name"
    continue
  }
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net_name} {
    fail "block pin $net_name is not on net $net_name"
  }
  set taken {}
  set pin_count [llength [$bterm getBPins]]
  if {$pin_count != [llength $supply_taps] / 3} {
    fail "$net_name has $pin_count pins, not [expr {[llength $supply_taps] / 3}]"
  }
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      fail "a $net_name pin has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set where [format "x %.3f, y %.3f" $x $y]
    set layer [[$box getTechLayer] getName]
    if {$layer ne $supply_layer} {
      fail "$net_name pin at $where is on $layer, not $supply_layer"
      continue
    }
    if {[$box yMax] <= [$core yMin]} {
      set side south
      set position $x
    } elseif {[$box xMax] <= [$core xMin] + [dbu 40]} {
      set side west
      set position $y
    } else {
      fail "$net_name pin at $where is on neither the south nor the west edge"
      continue
    }
    set matched ""
    foreach {tap_side fraction label} $supply_taps {
      set target [expr {$fraction * ($tap_side eq "south" ? $die_width : $die_height)}]
      if {$tap_side eq $side && abs($position - $target) <= $tap_tolerance} {
        set matched $label
      }
    }
    if {$matched eq ""} {
      fail "$net_name pin at $where is at no tap of the $side edge"
    } elseif {$matched in $taken} {
      fail "$net_name has a second pin at $matched ($where)"
    } else {
      lappend taken $matched
    }
  }
  foreach {tap_side fraction label} $supply_taps {
    if {$label ni $taken} {
      set target [expr {$fraction * ($tap_side eq "south" ? $die_width : $die_height)}]
      fail [format "%s has no pin at %s on the %s edge (%.3f um, within %.1f um)" \
        $net_name $label $tap_side $target $tap_tolerance]
    }
  }
}
if {[llength $failures] == $supply_failures} {
  pass "supply pins checked, five per rail on $supply_layer at W/8, 3W/8, 5W/8 south and H/4, 3H/4 west"
}

# layers
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set grid_found [expr {[$block findTrackGrid $layer] ne "NULL"}]
  if {$name in $block_layers && !$grid_found} {
    fail "layer $name has no routing tracks"
  } elseif {$name ni $block_layers && $grid_found} {
    fail "layer $name has routing tracks, but the block uses Metal1 to TopMetal1 only"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      }
      if {$layer ni $block_layers} {
        fail "supply wire of [$net getName] on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach box [pin_box $bterm] {
    if {[[$box getTechLayer] getName] ni $block_layers} {
      fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
    }
  }
}
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
  set file [open $script]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*[^#\s].*TopMetal2} $line]} {
      fail "[file tail $script] line $number uses TopMetal2"
    }
  }
  close $file
}
pass "layers checked, Metal1 to TopMetal1 only"

# capture registers
# every macro output is captured by a register beside its pin. the register is found through the buffers and
# inverter pairs that repair may have added, and its distance is taken from the pin to the register's centre.
proc capture_register {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set next [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

set capture_worst 0.0
set capture_worst_text "none"
set capture_count 0
set capture_missing 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [capture_register [$iterm getNet]]
    if {$register eq "NULL"} {
      incr capture_missing
      continue
    }
    incr capture_count
    lassign [$iterm getAvgXY] - pin_x pin_y
    set box [$register getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    if {$distance > $capture_worst} {
      set capture_worst $distance
      set capture_worst_text "[$register getName] from [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set capture_text [format "farthest capture register %.1f um from its macro pin (%s), %d outputs traced" \
  $capture_worst $capture_worst_text $capture_count]
if {$capture_missing} {
  fail "$capture_missing macro outputs reach no register"
} elseif {[info exists capture_limit] && $capture_worst > $capture_limit} {
  fail "$capture_text, over $capture_limit um"
} else {
  pass $capture_text
}

# scan chains
# repair buffers the chain nets, with buffers, delay cells or inverter pairs, so each link is traced back through
# them to its driver. An odd number of inverters is reported as a broken link.
proc driver_of {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : "port [$bterm getName]"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      return [expr {$inversions % 2 ? "" : "pin [$inst getName] [[$driver getMTerm] getName]"}]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chain_file [open $::env(CHECK_CHAINS)]
set chains [dict create]
set clocks [dict create]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $chain_file

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set listed {}
dict for {chain members} $chains {
  lappend listed {*}$members
}
if {[lsort $listed] ne [lsort $scan_flops] || [llength $listed] != [llength [lsort -unique $listed]]} {
  fail "the chains list [llength $listed] flops, the design has [llength $scan_flops] scan flops"
}
set expected [list]
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  lappend expected $chain
}
if {[lsort -integer [dict keys $chains]] ne $expected} {
  fail "chains [lsort -integer [dict keys $chains]] exist, not 0 to $clk_chains"
} else {
  set lengths {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend lengths [llength [dict get $chains $chain]]
    if {[dict get $clocks $chain] ne "clk"} {
      fail "chain $chain is clocked by [dict get $clocks $chain], not clk"
    }
  }
  if {[dict get $clocks $clk_chains] ne "apb_pclk"} {
    fail "chain $clk_chains is clocked by [dict get $clocks $clk_chains], not apb_pclk"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "clk chains differ by $spread flops: $lengths"
  }
  set domain [dict create]
  dict for {chain members} $chains {
    foreach name $members {
      dict set domain $name [dict get $clocks $chain]
    }
  }
  dict for {chain members} $chains {
    set previous "port scan_in\[$chain\]"
    foreach name $members {
      set inst [$block findInst $name]
      if {[driver_of [[$inst findITerm SCD] getNet]] ne $previous} {
        fail "chain $chain is broken at $name"
        break
      }
      set previous "pin $name Q"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [driver_of [$scan_out getNet]] ne $previous} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
    set last [$block findInst [lindex $members end]]
    set d_net [[$last findITerm D] getNet]
    foreach iterm [$d_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] || ([dict exists $domain [$driver getName]] \
          && [dict get $domain [$driver getName]] ne [dict get $clocks $chain])} {
        fail "chain $chain ends on [lindex $members end], which may be a synchronizer's first stage"
      }
    }
    if {[llength [$d_net getBTerms]]} {
      fail "chain $chain ends on [lindex $members end], which samples a port"
    }
  }
  pass "[dict size $chains] chains checked, clk lengths $lengths, apb_pclk length [llength [dict get $chains $clk_chains]]"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all checks pass"
