source [file join [file dirname [info script]] common.tcl]
open_stage 4_taps.odb

# SCAN FLOPS
# scan_replace fails on ASAP7, and dbInst swapMaster refuses masters with more pins, so each DFFHQN is rebuilt
# as the SDFH of the same drive and threshold voltage under its own name, in its own placement group. SI stays
# open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [instances_of_master DFFHQNx*] {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr replaced
}
global_connect

# Every flop must now be a scan flop. Clock gates and the memories are the only other sequential cells.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && ![string match SDFH* $master] && ![string match ICG* $master]} {
    error "[$inst getName] ($master) has no scan equivalent"
  }
}
puts "SCAN replaced $replaced flops"

save_stage 5_scan.odb
