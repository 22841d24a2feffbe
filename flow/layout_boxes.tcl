read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

# DIE
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"

# INSTANCES BY UNIT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set group shared
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set group lane$lane
  } elseif {[string match *u_dma_pipe* $name]} {
    set group dma
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $out
