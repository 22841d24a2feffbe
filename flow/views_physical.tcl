source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer is blocked over the whole outline, M8 and M9 with it, so the top routes around the block and meets
# its supply at the M9 straps, which are the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $views_dir/sst_lookup.lef.tmp
file rename -force $views_dir/sst_lookup.lef.tmp $views_dir/sst_lookup.lef

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/sst_lookup.v.tmp
file rename -force $views_dir/sst_lookup.v.tmp $views_dir/sst_lookup.v
