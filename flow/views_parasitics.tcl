source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# EXTRACTION
# The kit's extraction rules hold one process corner, so this one file serves SS, TT and FF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/sst_lookup.spef.tmp
file rename -force $views_dir/sst_lookup.spef.tmp $views_dir/sst_lookup.spef
