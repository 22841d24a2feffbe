read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# ONE DATA BUFFER TURNED UPRIGHT
# Its pins then face away from its channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "CASE [$inst getName] turned from MY to R0"
    break
  }
}
write_db $::env(BAD_ODB)
