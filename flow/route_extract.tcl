set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage 12_routed.odb

# EXTRACTION
# The extractor rewrites the routed wires in memory and drops the router's patches, and a detailed route run in
# the same session then saw every wire as new (run F4's ECO: 1.7 million markers a third into its first pass).
# The parasitics are therefore written here, and the ECO stage reads them in a session of its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/12_routed_rc.spef.tmp
file rename -force $results_dir/12_routed_rc.spef.tmp $results_dir/12_routed_rc.spef
