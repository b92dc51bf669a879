source [file join [file dirname [info script]] .. flow abstract_check.tcl]

# die and keep-out from the layout
# the keep-out is the routing blockage that belongs to no component
set source [open $::env(ABSTRACT_DEF)]
set die ""
set keepout ""
while {[gets $source line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s+- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set rect [list $x0 $y0 $x1 $y1]
    if {$keepout ne "" && $rect ne $keepout} {
      error "routing blockages differ: $keepout and $rect"
    }
    set keepout $rect
  } elseif {[string match "END BLOCKAGES*" $line]} {
    break
  }
}
close $source
if {![info exists dbu] || $die eq "" || $keepout eq ""} {
  error "$::env(ABSTRACT_DEF) gives no units, die or keep-out"
}
set die [lmap value $die {expr {$value / double($dbu)}}]
set keepout [lmap value $keepout {expr {$value / double($dbu)}}]

set source [open $::env(ABSTRACT_LEF)]
set lines [split [read $source] \n]
close $source
set checked [check_abstract $lines $die $keepout {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]
puts "check_abstract: pass $::env(ABSTRACT_LEF): outline and obstructions on [join $checked {, }] cover the die except the keep-out [join [lmap value $keepout {format %.3f $value}]]"
