read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# DIE FROM THE CURRENT NETLIST
# The die grows to what the floorplan would derive from a later netlist at the target utilization.
set die [$block getDieArea]
$die set_xhi 403380
$die set_yhi 201690
$block setDieArea $die
puts "CASE die set to 403.380 x 201.690 um"
write_db $::env(BAD_ODB)
