set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# side, corner and mode
# the block side times the routed layout, the view side times the Liberty view in a one-instance wrapper
foreach name {LIBERTY_SIDE LIBERTY_CORNER LIBERTY_MODE LIBERTY_SDC LIBERTY_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
set mode $::env(LIBERTY_MODE)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {$side ni {block view}} {
  fail "unknown side '$side', expected block or view"
}
if {![dict exists $cell_corners $corner]} {
  fail "unknown corner '$corner', expected slow, typ or fast"
}
if {$mode ni {func shift}} {
  fail "unknown mode '$mode', expected func or shift"
}
if {[info exists ::env(LIBERTY_THREADS)]} {
  set_thread_count $::env(LIBERTY_THREADS)
}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set inputs [list $::env(LIBERTY_SDC) $cell_lib]
if {$side eq "block"} {
  foreach name {LIBERTY_DEF LIBERTY_SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
    lappend inputs $::env($name)
  }
} else {
  foreach name {LIBERTY_VIEW LIBERTY_LEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $cell_lib

# routed block
# the parasitics are read before the constraints, so that the port budgets find the mean clock arrival on real
# wires, and again after them, because the port loads reach the timer only with a later read
if {$side eq "block"} {
  foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
  }
  if {[catch {read_def $::env(LIBERTY_DEF)} message]} {
    fail "the layout does not read: $message"
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend masters [[$inst getMaster] getName]
    }
  }
  foreach master [lsort -unique $masters] {
    set lib $kit/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
    if {![file readable $lib]} {
      fail "$lib cannot be read"
    }
    read_liberty $lib
  }
  if {[catch {read_spef $::env(LIBERTY_SPEF)} message]} {
    fail "the parasitics do not read: $message"
  }

  # clock gates in shift
  # with the functional enable held low the timer takes a gate's output as constant, although SCE keeps the clock
  # running in shift. GATE is set high there, which gives the same gate output, before the port budgets are found.
  if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *]
    if {[llength $gates]} {
      set_case_analysis 1 [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    }
  }

  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(JWG_MODE) $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(LIBERTY_SDC)} message]} {
    fail "the constraints do not read: $message"
  }
  read_spef $::env(LIBERTY_SPEF)
}

# timing view in a wrapper
# the wrapper repeats every signal port of the view, so the constraints find the same ports as in the block. they
# are read as if before the clock tree, which leaves the port budgets on the clock edge at the ports. the derates
# stay, as at the chip's top: the view holds them in its checks but not in its delays.
if {$side eq "view"} {
  read_lef $::env(LIBERTY_LEF)
  if {[catch {read_liberty $::env(LIBERTY_VIEW)} message]} {
    fail "the view does not read: $message"
  }
  set view_cell [sta::find_liberty_cell $::env(LIBERTY_CELL)]
  if {$view_cell eq "NULL" || $view_cell eq ""} {
    fail "$::env(LIBERTY_VIEW) holds no cell $::env(LIBERTY_CELL)"
  }
  set declarations {}
  set connections {}
  set ports [$view_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set width 0
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr width
      }
      $members finish
      set range "\[[expr {$width - 1}]:0\] "
    }
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $::env(LIBERTY_TABLE)].v
  set out [open $wrapper w]
  puts $out "module $::env(LIBERTY_CELL)_view (\n[join $declarations ",\n"]\n);"
  puts $out "  $::env(LIBERTY_CELL) u_view (\n[join $connections ",\n"]\n  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  if {[catch {link_design $::env(LIBERTY_CELL)_view} message]} {
    fail "the wrapper does not link: $message"
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(JWG_MODE) $mode
  set ::clock_tree_built 0
  if {[catch {read_sdc $::env(LIBERTY_SDC)} message]} {
    fail "the constraints do not read: $message"
  }
  set_propagated_clock [all_clocks]
}

# clk and apb_pclk are asynchronous, which every cross-clock query would repeat
suppress_message STA 1010

if {![llength [all_clocks]]} {
  fail "the constraints define no clock"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# one row per port, arc kind, clock and data edge
# setup and hold give the latest and earliest arrival at the port that leaves zero slack, and the outputs give
# the latest and earliest arrival at the port, all against the same clock edges in both sides. each row notes
# whether its worst path ends at a timing check or at a path delay of the constraints.
set rows {}
proc add_row {kind port clock edge value constraint} {
  upvar rows rows
  set key [list $kind $port $clock $edge]
  if {[dict exists $rows $key]} {
    set kept [lindex [dict get $rows $key] 0]
    if {$kind in {setup output_min} && $value >= $kept} {
      return
    }
    if {$kind ni {setup output_min} && $value <= $kept} {
      return
    }
  }
  dict set rows $key [list $value $constraint]
}

proc constraint {end} {
  if {[$end is_path_delay]} {
    return path_delay
  }
  return check
}

proc port_arrival {path port} {
  for {set step 0} {$step < 100000} {incr step} {
    if {[get_full_name [$path pin]] eq $port} {
      return [$path arrival]
    }
    set path [$path start_path]
    if {$path eq "NULL"} {
      break
    }
  }
  fail "a path from $port does not start at the port"
}

# inputs
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach check {max min} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $check \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          set arrival [port_arrival [$end path] $name]
          if {$check eq "max"} {
            add_row setup $name [get_name $clock] $edge [expr {($arrival + [$end slack]) * 1e9}] [constraint $end]
          } else {
            add_row hold $name [get_name $clock] $edge [expr {($arrival - [$end slack]) * 1e9}] [constraint $end]
          }
        }
      }
    }
  }
}

# outputs
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach check {max min} {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $check \
          -group_path_count 100 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          add_row output_$check $name [get_name $clock] $edge [expr {[$end data_arrival_time] * 1e9}] [constraint $end]
        }
      }
    }
  }
}

# clock pins
# the view's clock tree paths are the nominal latency over the clock pins of the registers and macros, so both
# sides drop the derates here. the view side adds those paths to the arrival at the wrapper's clock pin.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set options [list -clock $clock -digits 6]
  if {$side eq "view"} {
    lappend options -include_internal_latency
  }
  with_output_to_variable text [list report_clock_latency {*}$options]
  set found 0
  foreach {heading edge} {{rise -> rise} rise {fall -> fall} fall} {
    set start [string first $heading $text]
    if {$start < 0} {
      continue
    }
    if {![regexp -line -start $start {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $text -> early late]} {
      fail "no latency for the $edge edge of $name in:\n$text"
    }
    foreach source [get_property $clock sources] {
      add_row tree_min [get_full_name $source] $name $edge $early latency
      add_row tree_max [get_full_name $source] $name $edge $late latency
    }
    incr found
  }
  if {!$found} {
    fail "no clock latency for $name in:\n$text"
  }
}

if {![dict size $rows]} {
  fail "no timing arc was found"
}
set table $::env(LIBERTY_TABLE)
set out [open $table.new w]
puts $out "# kind\tport\tclock\tedge\tns\tconstraint"
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts $out "# clock\t[get_name $clock]\t[join $sources \t]"
}
dict for {key row} $rows {
  lassign $row value constraint
  puts $out "[join $key \t]\t[format %.5f $value]\t$constraint"
}
close $out
file rename -force $table.new $table
puts "$side $mode $corner: [dict size $rows] arcs in $table"
