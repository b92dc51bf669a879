source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_dir [file join $results eco]
file mkdir $eco_dir

# registers by their RTL name, without the escapes and the synthesis suffix
set register [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set register [string map {\\ {}} $base] $inst
  }
}

# the derivative wraps the block, so its instances carry one more level
set hier ""
if {[dict exists $register u_jwg.u_global_regs.sat_gap]} {
  set hier u_jwg.
}
proc register {name} {
  set key $::hier$name
  if {![dict exists $::register $key]} {
    error "no register $key in the base layout"
  }
  return [dict get $::register $key]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [microns $x] [microns $y]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets that carry a register's output through non-inverting buffers
proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [copies $output]]
      }
    }
  }
  return $found
}

# changed nets, routed again at the end
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] 1
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  # tree nets are dont_touch for the repairs, and keep it
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# the patch
# each cell is {name master {pin source ...}}, a source being a new net, a register output (tap), or the net on a
# register's D pin (data). the names follow the RTL so that equivalence pairs the new registers.
set limit_loads 8
set summer_cells {}
foreach half {i q} {
  set bits {}
  for {set bit 15} {$bit <= 22} {incr bit} {
    lappend bits "tap u_summer.rounded_${half}5\[$bit\]"
  }
  lassign [lrange $bits 4 7] b19 b20 b21 b22
  lassign [lrange $bits 0 3] b15 b16 b17 b18
  lappend summer_cells \
    [list u_summer.eco1_ones_high_$half sg13g2_and4_1 [list A $b22 B $b21 C $b20 D $b19 X "net u_summer.ones_high_$half"]] \
    [list u_summer.eco1_ones_low_$half sg13g2_and4_1 [list A $b18 B $b17 C $b16 D $b15 X "net u_summer.ones_low_$half"]] \
    [list u_summer.eco1_zeros_high_$half sg13g2_nor4_1 [list A $b22 B $b21 C $b20 D $b19 Y "net u_summer.zeros_high_$half"]] \
    [list u_summer.eco1_zeros_low_$half sg13g2_nor4_1 [list A $b18 B $b17 C $b16 D $b15 Y "net u_summer.zeros_low_$half"]] \
    [list u_summer.eco1_clip_$half sg13g2_a22oi_1 [list A1 "net u_summer.ones_high_$half" \
      A2 "net u_summer.ones_low_$half" B1 "net u_summer.zeros_high_$half" \
      B2 "net u_summer.zeros_low_$half" Y "net u_summer.clip_$half"]]
}
lappend summer_cells \
  [list u_summer.eco1_clip_any sg13g2_or2_1 {A "net u_summer.clip_i" B "net u_summer.clip_q" X "net u_summer.clip_any"}] \
  [list u_summer.eco1_clip_valid sg13g2_and2_2 {A "net u_summer.clip_any" B "tap u_summer.valid5" X "net u_summer.clip_valid"}]

# word decode of the global window, STATUS read and clear, ID revision
set global_cells {}
lappend global_cells \
  [list u_global_regs.eco1_word_high sg13g2_nor4_1 {A "tap u_regbus.req_addr[11]" B "tap u_regbus.req_addr[10]" \
    C "tap u_regbus.req_addr[9]" D "tap u_regbus.req_addr[8]" Y "net u_global_regs.word_high"}] \
  [list u_global_regs.eco1_word_middle sg13g2_nor4_1 {A "tap u_regbus.req_addr[7]" B "tap u_regbus.req_addr[6]" \
    C "tap u_regbus.req_addr[5]" D "tap u_regbus.req_addr[4]" Y "net u_global_regs.word_middle"}] \
  [list u_global_regs.eco1_word_low sg13g2_nor2b_1 {A "tap u_regbus.req_addr[2]" B_N "tap u_regbus.global_req_valid" \
    Y "net u_global_regs.word_low"}] \
  [list u_global_regs.eco1_word_base sg13g2_and3_1 {A "net u_global_regs.word_high" \
    B "net u_global_regs.word_middle" C "net u_global_regs.word_low" X "net u_global_regs.word_base"}] \
  [list u_global_regs.eco1_word_status sg13g2_and2_1 {A "net u_global_regs.word_base" B "tap u_regbus.req_addr[3]" \
    X "net u_global_regs.word_status"}] \
  [list u_global_regs.eco1_word_id sg13g2_nor2b_1 {A "tap u_regbus.req_addr[3]" B_N "net u_global_regs.word_base" \
    Y "net u_global_regs.word_id"}] \
  [list u_global_regs.eco1_read_clip sg13g2_a21o_1 {A1 "net u_global_regs.word_status" A2 "net u_global_regs.sat_clip" \
    B1 "data u_global_regs.rsp_rdata[6]" X "load u_global_regs.rsp_rdata[6]"}] \
  [list u_global_regs.eco1_read_id1 sg13g2_or2_1 {A "data u_global_regs.rsp_rdata[1]" B "net u_global_regs.word_id" \
    X "load u_global_regs.rsp_rdata[1]"}] \
  [list u_global_regs.eco1_read_id0 sg13g2_nor2b_1 {A "net u_global_regs.word_id" B_N "data u_global_regs.rsp_rdata[0]" \
    Y "load u_global_regs.rsp_rdata[0]"}] \
  [list u_global_regs.eco1_clear_n sg13g2_nand4_1 {A "net u_global_regs.word_status" B "tap u_regbus.req_write" \
    C "tap u_regbus.req_strb[0]" D "tap u_regbus.req_wdata[6]" Y "net u_global_regs.clear_n"}] \
  [list u_global_regs.eco1_clip_next sg13g2_a21o_1 {A1 "net u_global_regs.sat_clip" A2 "net u_global_regs.clear_n" \
    B1 "net u_summer.sat_clip_set" X "net u_global_regs.clip_next"}]

# new registers, scan flops as every other, beside the status register that they join
set flop_cells [list \
  [list {u_summer.sat_clip_set$_DFF_PP0_} sg13g2_sdfrbpq_1 {D "net u_summer.clip_valid" Q "net u_summer.sat_clip_set"}] \
  [list {u_global_regs.sat_clip$_DFFE_PP0P_} sg13g2_sdfrbpq_1 {D "net u_global_regs.clip_next" Q "net u_global_regs.sat_clip"}]]
set flop_anchor [register u_global_regs.sat_gap]

# cells and nets
set new_cells [concat $summer_cells $global_cells $flop_cells]
set new_insts [dict create]
set made_nets [dict create]
proc new_net {name} {
  set full $::hier$name
  if {[dict exists $::made_nets $full]} {
    return [dict get $::made_nets $full]
  }
  if {[$::block findNet $full] ne "NULL"} {
    error "the base layout already has a net $full"
  }
  set net [odb::dbNet_create $::block $full]
  dict set ::made_nets $full $net
  return $net
}
foreach cell $new_cells {
  lassign $cell name master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $hier$name]
  if {$inst eq "NULL"} {
    error "cannot create $hier$name"
  }
  dict set new_insts $name $inst
}

# fixed points of each cell: register outputs, the old D nets and the registers whose D pin it takes over
proc fixed_point {source} {
  lassign $source kind name
  switch $kind {
    tap {
      return [location [[register $name] findITerm Q]]
    }
    data {
      return [location [driver [[[register $name] findITerm D] getNet]]]
    }
    load {
      return [location [[register $name] findITerm D]]
    }
  }
  return {}
}

# place each logic cell at the mean of the points that it connects to, cells on the same new net included, and
# repeat until the cells settle. the new registers stand beside the anchor, the status register SAT_GAP.
lassign [location [$flop_anchor findITerm Q]] anchor_x anchor_y
set target [dict create]
set offset 0
foreach cell $flop_cells {
  dict set target [lindex $cell 0] [list [expr {$anchor_x + 6.0 * [incr offset]}] $anchor_y]
}
set cell_pins [dict create]
foreach cell [concat $summer_cells $global_cells] {
  lassign $cell name master pins
  set points {}
  foreach {pin source} $pins {
    set point [fixed_point $source]
    if {[llength $point]} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    set points [list [list $anchor_x $anchor_y]]
  }
  dict set target $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set members [dict create]
    foreach cell $::new_cells {
      lassign $cell name master pins
      foreach {pin source} $pins {
        if {[lindex $source 0] eq "net"} {
          dict lappend members [lindex $source 1] $name
        }
      }
    }
    foreach cell [concat $::summer_cells $::global_cells] {
      lassign $cell name master pins
      set points {}
      foreach {pin source} $pins {
        if {[lindex $source 0] eq "net"} {
          foreach other [dict get $members [lindex $source 1]] {
            if {$other ne $name} {
              lappend points [dict get $::target $other]
            }
          }
        } elseif {[dict exists $::tap_point $source]} {
          lappend points [dict get $::tap_point $source]
        } else {
          lappend points [fixed_point $source]
        }
      }
      dict set ::target $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}
set tap_point [dict create]
settle 40

# taps
# a register output is taken from whichever copy behind its buffers is nearest to the cell and still has room
# under the fanout limit of 8
set reserved [dict create]
set tap_net [dict create]
foreach cell [concat $summer_cells $global_cells] {
  lassign $cell name master pins
  foreach {pin source} $pins {
    if {[lindex $source 0] ne "tap"} {
      continue
    }
    set best ""
    foreach net [copies [[[register [lindex $source 1]] findITerm Q] getNet]] {
      set used [expr {[loads $net] + ([dict exists $reserved [$net getName]] ? [dict get $reserved [$net getName]] : 0)}]
      if {$used >= $limit_loads} {
        continue
      }
      set span [distance [location [driver $net]] [dict get $target $name]]
      if {$best eq "" || $span < $best_span} {
        set best $net
        set best_span $span
      }
    }
    if {$best eq ""} {
      error "no copy of [lindex $source 1] with room for $name/$pin"
    }
    dict incr reserved [$best getName]
    dict set tap_net "$name $pin" $best
    dict set tap_point $source [location [driver $best]]
  }
}
settle 40

# connections
# the old D nets are read first, since a cell that takes over a D pin moves it to a new net
set data_net [dict create]
foreach cell $new_cells {
  foreach {pin source} [lindex $cell 2] {
    if {[lindex $source 0] eq "data"} {
      dict set data_net [lindex $source 1] [[[register [lindex $source 1]] findITerm D] getNet]
    }
  }
}
dict for {name inst} $new_insts {
  foreach cell $new_cells {
    if {[lindex $cell 0] ne $name} {
      continue
    }
    foreach {pin source} [lindex $cell 2] {
      lassign $source kind reference
      switch $kind {
        net {
          attach $inst $pin [new_net $reference]
        }
        tap {
          attach $inst $pin [dict get $tap_net "$name $pin"]
        }
        data {
          attach $inst $pin [dict get $data_net $reference]
        }
        load {
          set net [new_net "[string map {[ _ ] {}} $reference]_next"]
          attach $inst $pin $net
          attach [register $reference] D $net
        }
      }
    }
  }
}
puts "eco: [dict size $new_insts] cells of the patch made, [dict size $changed] nets touched"

# legal placement in free sites
# the fill comes out and every base cell stays where it is. a new cell goes to the nearest row position where no
# cell stands, no wire or via of the base routing lies on Metal1 over it and none on Metal2 over its pins, because
# the held wires would short to it or shut in its pins.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set bin 10.0
proc bins {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {int(floor($x0 / $::bin))}]} {$i <= int(floor($x1 / $::bin))} {incr i} {
    for {set j [expr {int(floor($y0 / $::bin))}]} {$j <= int(floor($y1 / $::bin))} {incr j} {
      lappend keys "$i $j"
    }
  }
  return $keys
}
proc add_box {map_name box} {
  upvar #0 $map_name map
  foreach key [bins {*}$box] {
    dict lappend map $key $box
  }
}
proc overlaps {map_name box} {
  upvar #0 $map_name map
  lassign $box x0 y0 x1 y1
  foreach key [bins {*}$box] {
    if {![dict exists $map $key]} {
      continue
    }
    foreach other [dict get $map $key] {
      lassign $other a0 b0 a1 b1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        return 1
      }
    }
  }
  return 0
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [string range [$inst getName] [string length $hier] end]]} {
    add_box occupied [box_microns [$inst getBBox]]
  }
}
set metal1 [dict create]
set metal2 [dict create]
proc add_shape {layer via box} {
  if {$via ne ""} {
    set layer [[$via getBottomLayer] getName]
  }
  if {$layer eq "Metal1"} {
    add_box ::metal1 $box
  } elseif {$layer eq "Metal2"} {
    add_box ::metal2 $box
  }
}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_shape "" $via [box_microns $box]
        } elseif {[[$box getTechLayer] getName] ne "Metal1"} {
          add_shape [[$box getTechLayer] getName] "" [box_microns $box]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  odb::dbWireShapeItr_begin $walker $wire
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    set box [list [microns [odb::dbShape_xMin $shape]] [microns [odb::dbShape_yMin $shape]] \
      [microns [odb::dbShape_xMax $shape]] [microns [odb::dbShape_yMax $shape]]]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      add_shape "" $via $box
    } else {
      add_shape [[odb::dbShape_getTechLayer $shape] getName] "" $box
    }
  }
}

# signal pin boxes of a master, as offsets in R0 and MX
proc pin_boxes {master} {
  set name [$master getName]
  if {[info exists ::pin_box_cache($name)]} {
    return $::pin_box_cache($name)
  }
  set height [microns [$master getHeight]]
  set boxes {R0 {} MX {}}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x0 [expr {[microns [$geometry xMin]] - 0.3}]
        set x1 [expr {[microns [$geometry xMax]] + 0.3}]
        set y0 [expr {[microns [$geometry yMin]] - 0.3}]
        set y1 [expr {[microns [$geometry yMax]] + 0.3}]
        dict lappend boxes R0 [list $x0 $y0 $x1 $y1]
        dict lappend boxes MX [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]
      }
    }
  }
  set ::pin_box_cache($name) $boxes
  return $boxes
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box yMin]] [$row getOrient] [microns [$box xMin]] [microns [$box xMax]] \
    [microns [[$row getSite] getWidth]]]
}

# the rails stay out of the test: they are special Metal1 on every row
proc place_clear {inst point} {
  lassign $point tx ty
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  foreach radius {10.0 20.0 40.0 80.0 160.0} {
    set candidates {}
    foreach row $::rows {
      lassign $row y orient x_start x_end site
      if {abs($y - $ty) > $radius} {
        continue
      }
      set first [expr {max(0, int(ceil(($tx - $radius - $x_start) / $site)))}]
      set last [expr {int(floor((min($tx + $radius, $x_end - $width) - $x_start) / $site))}]
      for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$x_start + $index * $site}]
        lappend candidates [list [expr {abs($x - $tx) + abs($y - $ty)}] $x $y $orient]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate cost x y orient
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      if {[overlaps ::occupied $box]} {
        continue
      }
      if {[overlaps ::metal1 [list $x [expr {$y + 0.4}] [expr {$x + $width}] [expr {$y + $height - 0.4}]]]} {
        continue
      }
      set blocked 0
      foreach pin [dict get [pin_boxes $master] [expr {$orient eq "MX" ? "MX" : "R0"}]] {
        lassign $pin x0 y0 x1 y1
        if {[overlaps ::metal2 [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      $inst setPlacementStatus PLACED
      add_box ::occupied $box
      return $cost
    }
  }
  error "no clear site within 160 um of $tx $ty for [$inst getName]"
}
set moved 0.0
dict for {name inst} $new_insts {
  set cost [place_clear $inst [dict get $target $name]]
  set moved [expr {max($moved, $cost)}]
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.2f %.2f, %.1f um from its target" $hier$name [[$inst getMaster] getName] \
    [microns $x] [microns $y] $cost]
}
puts [format "eco: largest move from a target %.2f um" $moved]

# clock, reset and scan enable
# the trees are cut into leaves of at most eight loads. a new register joins the nearest leaf of its tree that has
# room within reach. failing that, one leaf buffer is added beside the new registers, driven from the nearest
# leaf, and that leaf's load nearest to the new registers moves onto it: the leaves' parents are full as well, so
# a buffer on a parent would give it nine loads.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return [$net getName]
    }
    set master [[[$source getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return [$net getName]
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  error "no root above [$net getName]"
}
proc tree_leaves {pin root} {
  set leaves {}
  foreach net [$::block getNets] {
    set source [driver $net]
    if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf && [tree_root $net] eq $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set flops [lmap cell $flop_cells {dict get $new_insts [lindex $cell 0]}]
set flop_points [lmap flop $flops {location [$flop findITerm Q]}]
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 0}]] / [llength $flops]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 1}]] / [llength $flops]}]]
set leaf_buffers {}
foreach {pin tag reach} {CLK clock 60.0 RESET_B reset 60.0 SCE scan_enable 60.0} {
  set anchor_net [[$flop_anchor findITerm $pin] getNet]
  set leaves [tree_leaves $pin [tree_root $anchor_net]]
  set open {}
  foreach net $leaves {
    if {[loads $net] < $limit_loads} {
      lappend open $net
    }
  }
  puts "eco: $pin tree of [$anchor_net getName]: [llength $leaves] leaves, [llength $open] with room"
  set pending {}
  foreach flop $flops {
    set point [location [$flop findITerm Q]]
    set best ""
    foreach net $open {
      set span [distance [location [driver $net]] $point]
      if {$span <= $reach && [loads $net] < $limit_loads && ($best eq "" || $span < $best_span)} {
        set best $net
        set best_span $span
      }
    }
    if {$best eq ""} {
      set closest ""
      foreach net $open {
        set span [distance [location [driver $net]] $point]
        if {$closest eq "" || $span < $closest} {
          set closest $span
        }
      }
      puts [format "eco: %s/%s: no leaf with room within %.0f um, the nearest is %s um away" [$flop getName] $pin $reach $closest]
    }
    if {$best ne ""} {
      attach $flop $pin $best
      puts [format "eco: %s/%s on leaf %s, %.1f um from its driver, now %d loads" [$flop getName] $pin \
        [$best getName] $best_span [loads $best]]
    } else {
      lappend pending $flop
    }
  }
  if {![llength $pending]} {
    continue
  }

  # leaf buffer
  # a parent with room drives it alone; where the parents are full too, the nearest leaf drives it and hands over
  # its load nearest to the new registers
  set nearest ""
  foreach net $leaves {
    set span [distance [location [driver $net]] $centre]
    if {$nearest eq "" || $span < $nearest_span} {
      set nearest $net
      set nearest_span $span
    }
  }
  set parent ""
  foreach net $leaves {
    set above [[[[driver $net] getInst] findITerm A] getNet]
    if {[loads $above] >= $limit_loads} {
      continue
    }
    set span [distance [location [driver $above]] $centre]
    if {$span <= 2 * $reach && ($parent eq "" || $span < $parent_span)} {
      set parent $above
      set parent_span $span
    }
  }
  set master [[[driver $nearest] getInst] getMaster]
  set name [expr {$tag eq "clock" ? "clkbuf_leaf_eco1" : "eco1_${tag}_buffer"}]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block [expr {$tag eq "clock" ? "clknet_leaf_eco1" : "eco1_${tag}_leaf"}]]
  $leaf setSigType [$nearest getSigType]
  attach $buffer X $leaf
  if {$parent ne ""} {
    attach $buffer A $parent
    set how [format "driven from %s (%.1f um away, now %d loads)" [$parent getName] $parent_span [loads $parent]]
  } else {
    set moved ""
    foreach iterm [$nearest getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
        set span [distance [location $iterm] $centre]
        if {$moved eq "" || $span < $moved_span} {
          set moved $iterm
          set moved_span $span
        }
      }
    }
    attach $buffer A $nearest
    attach [$moved getInst] $pin $leaf
    set how [format "driven from leaf %s (%.1f um away), with %s/%s moved onto it" [$nearest getName] $nearest_span \
      [[$moved getInst] getName] $pin]
  }
  foreach flop $pending {
    attach $flop $pin $leaf
  }
  if {[$nearest isDoNotTouch]} {
    $leaf setDoNotTouch 1
  }
  set cost [place_clear $buffer [list [lindex $centre 0] [expr {[lindex $centre 1] + 4.0}]]]
  lappend leaf_buffers $buffer
  dict set new_insts $name $buffer
  puts "eco: $pin tree: leaf buffer $name ([$master getName]) $how, [llength $pending] new pins"
}

# scan
# each new register goes into a different one of the shortest clk chains, between the two neighbours that
# make the smallest detour, so that the chains stay within one flip-flop of each other
set source [open $::env(ECO_BASE_CHAINS)]
set header [gets $source]
set chains [dict create]
set chain_clock [dict create]
while {[gets $source line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $source
set shortest {}
dict for {chain members} $chains {
  if {[dict get $chain_clock $chain] ne "clk"} {
    continue
  }
  lappend shortest [list $chain [llength $members]]
}
set length [tcl::mathfunc::min {*}[lmap item $shortest {lindex $item 1}]]
set shortest [lmap item $shortest {expr {[lindex $item 1] == $length ? [lindex $item 0] : [continue]}}]
puts "eco: [llength $shortest] clk chains of $length flip-flops: [join $shortest {, }]"
# the best place in each chain for each register, then the pairing of registers and chains with the least detour
set options [dict create]
foreach flop $flops {
  set point [location [$flop findITerm Q]]
  foreach chain $shortest {
    set members [dict get $chains $chain]
    set best ""
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set previous [$block findInst [lindex $members $index]]
      set next [$block findInst [lindex $members [expr {$index + 1}]]]
      set here [location [$previous findITerm Q]]
      set there [location [$next findITerm SCD]]
      set detour [expr {[distance $here $point] + [distance $point $there] - [distance $here $there]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $index $previous $next]
      }
    }
    dict set options $flop $chain $best
  }
}
proc assign_chains {flops taken} {
  if {![llength $flops]} {
    return [list 0.0 {}]
  }
  set flop [lindex $flops 0]
  set best ""
  dict for {chain option} [dict get $::options $flop] {
    if {$chain in $taken} {
      continue
    }
    lassign [assign_chains [lrange $flops 1 end] [concat $taken $chain]] rest pairs
    set total [expr {[lindex $option 0] + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat [list $flop $chain] $pairs]]
    }
  }
  return $best
}
lassign [assign_chains $flops {}] total pairs
foreach {flop chain} $pairs {
  lassign [dict get $options $flop $chain] detour index previous next
  set scan_net [[$next findITerm SCD] getNet]
  attach $flop SCD $scan_net
  attach $next SCD [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
  puts [format "eco: %s into chain %s between %s and %s, %.1f um detour" [$flop getName] $chain \
    [$previous getName] [$next getName] $detour]
}
set target [open [file join $results scan_chains.tsv] w]
puts $target $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $target [join [list $chain $position [dict get $chain_clock $chain] $name] \t]
    incr position
  }
}
close $target

# routing of the changed nets
# their wires are removed here and routed again from the DEF with every other net held
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
# every pin of the new cells is connected
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "$name/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set target [open [file join $eco_dir changed_nets.txt] w]
puts $target [join [lsort [dict keys $changed]] \n]
close $target
puts "eco: [dict size $new_insts] cells added, [dict size $changed] nets changed"
write_db [file join $eco_dir patched.odb]
write_def [file join $eco_dir patched.def]
