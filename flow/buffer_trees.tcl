# buffer trees for high-fanout control nets
# The core and APB resets, the scan enable and the BIST pattern nets have more loads than the Liberty fanout
# limit. Each gets a tree built bottom-up: the loads are cut by
# recursive bisection into groups of at most eight, each group gets a buffer at its centre of gravity, and the
# new buffers' inputs become the loads of the next level. The cell of each buffer is the smallest one whose load
# estimate (pin capacitance plus a star of wires from the buffer to its loads) stays under its budget.
set tree_fanout 8
set tree_wire_ff_per_um 0.2
set tree_cells {
  sg13g2_buf_2 60
  sg13g2_buf_4 120
  sg13g2_buf_8 240
  sg13g2_buf_16 480
}

proc tree_groups {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  # the first half takes whole groups, so that at most one group of the level is short
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {(($groups + 1) / 2) * $fanout}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [tree_groups [lrange $sorted $first end] $fanout]]
}

proc tree_cell {group x y} {
  set load 0.0
  foreach item $group {
    lassign $item pin px py capacitance
    set load [expr {$load + $capacitance + $::tree_wire_ff_per_um * (abs($px - $x) + abs($py - $y))}]
  }
  foreach {cell budget} $::tree_cells {
    if {$load <= $budget} {
      return [list $cell $load]
    }
  }
  return [list $cell $load]
}

proc pin_load {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::tree_pin_load($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set capacitance [expr {$lib_pin eq "" ? "" : [get_property $lib_pin capacitance]}]
    set ::tree_pin_load($key) [expr {$capacitance eq "" ? 4.0 : $capacitance}]
  }
  return $::tree_pin_load($key)
}

proc build_tree {net_name tag} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [pin_load $iterm]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $::tree_fanout} {
    set next {}
    foreach group [tree_groups $loads $::tree_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      lassign [tree_cell $group $x $y] cell -
      set buffer [insert_buffer -load_pins [lmap item $group {lindex $item 0}] -buffer_cell $cell \
        -location [list $x $y] -buffer_name ${tag}_$level -net_name ${tag}_$level]
      lappend ::tree_made_nets [[[$buffer findITerm X] getNet] getName]
      set input [$buffer findITerm A]
      lappend next [list "[$buffer getName]/A" $x $y [pin_load $input]]
      incr buffers
    }
    set loads $next
    incr level
  }
  return [list $buffers $level]
}

# nets to build
# a control net is one whose every load is a reset, a scan enable or a pin of a macro. data nets are left to the
# timing-driven repairs, which size them for their paths.
proc select_tree_nets {} {
  set ::tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set control 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {RESET_B SCE} && ![[[$iterm getInst] getMaster] isBlock]} {
          set control 0
        }
      }
    }
    if {$control && $loads > $::tree_fanout} {
      lappend ::tree_nets [list [$net getName] $loads]
    }
  }
}

proc hold_tree_nets {hold} {
  foreach item $::tree_nets {
    if {$hold} {
      set_dont_touch [get_nets [lindex $item 0]]
    } else {
      unset_dont_touch [get_nets [lindex $item 0]]
    }
  }
}

proc build_trees {} {
  hold_tree_nets 0
  set ::tree_made_nets {}
  set total 0
  set index 0
  set built 0
  foreach item [lsort -integer -decreasing -index 1 $::tree_nets] {
    lassign $item name loads
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] <= $::tree_fanout} {
      continue
    }
    incr built
    lassign [build_tree $name tree[incr index]] buffers levels
    incr total $buffers
    if {$loads > 100} {
      puts "buffer tree on $name: $loads loads, $buffers buffers in $levels levels"
    }
  }
  puts "buffer trees: $built nets, $total buffers"
  # the root nets stay free, so that later repairs can size their drivers and add repeaters on them
  foreach name $::tree_made_nets {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      set_dont_touch [get_nets $name]
    }
  }
}
