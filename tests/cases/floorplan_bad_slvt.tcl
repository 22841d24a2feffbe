read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# RVT CELLS SWAPPED TO SLVT
# Every RVT cell with an SLVT twin of the same footprint takes it, which lifts the share far over the limit.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "CASE $swapped cells swapped from RVT to SLVT"
write_db $::env(BAD_ODB)
