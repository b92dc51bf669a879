source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "the netlist has no scan_en port net for the scan enables"
}
set scan_enable [$enable_port getNet]

# scan twins
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name. until the chains
# are stitched SCD takes the flop's own Q, which keeps a die-wide tie net out of the first placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?_\d+)$} $master_name -> suffix]} {
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbp$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$flop findITerm SCD] connect [$output getNet]
  incr replaced
}

# every register is now a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdfrbp* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "registers without a scan twin:\n[join $plain \n]"
}

set report [open [file join $reports scan.txt] w]
puts $report "scan flip-flops: $replaced"
close $report
puts "scan: $replaced flip-flops replaced"

stage_done scan
