# abstract against the die and the keep-out
# the outline on the overlap layer and the obstructions of every routing layer must cover the die except the
# keep-out, without reaching into it and without a gap. pins must stay out of the keep-out too.
proc check_abstract {lines die keepout routing_layers} {
  lassign $die dx0 dy0 dx1 dy1
  lassign $keepout kx0 ky0 kx1 ky1
  set open_area [expr {($dx1 - $dx0) * ($dy1 - $dy0) - ($kx1 - $kx0) * ($ky1 - $ky0)}]
  set size ""
  set section ""
  set layer ""
  set blocked {}
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $words -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN (\S+)} $words -> name]} {
      set section "pin $name"
    } elseif {$words eq "OBS"} {
      set section obstruction
    }
    regexp {^LAYER (\S+) ;} $words -> layer
    if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x0 y0 x1 y1]} {
      continue
    }
    if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} {
      error "$section on $layer lies outside the die: $x0 $y0 $x1 $y1"
    }
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      error "$section on $layer reaches into the keep-out: $x0 $y0 $x1 $y1"
    }
    if {$section eq "obstruction"} {
      dict lappend blocked $layer [list $x0 $y0 $x1 $y1]
    }
  }
  if {$size eq "" || abs([lindex $size 0] - ($dx1 - $dx0)) > 0.001 || abs([lindex $size 1] - ($dy1 - $dy0)) > 0.001} {
    error "the abstract's size '$size' is not the die's bounding box"
  }

  # rectangles of one layer must not overlap, so that their area sum shows a gap
  foreach wanted [concat OVERLAP $routing_layers] {
    if {![dict exists $blocked $wanted]} {
      error "the abstract has no obstruction on $wanted"
    }
  }
  dict for {name rects} $blocked {
    set area 0.0
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $rects $i] x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $rects $j] u0 v0 u1 v1
        if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
          error "obstructions on $name overlap: [lindex $rects $i] and [lindex $rects $j]"
        }
      }
    }
    if {abs($area - $open_area) > 1.0} {
      error "the abstract blocks [format %.1f $area] um2 on $name, not the [format %.1f $open_area] um2 outside the keep-out"
    }
  }
  return [dict keys $blocked]
}
