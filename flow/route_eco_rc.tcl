# Extraction of the ECO stage's routed database, for the slew stage that follows. The extractor rewrites the wires in
# memory (route_extract.tcl), so it runs in a session of its own and only the SPEF is kept. The input and output
# names can be set for a revision's own results folder; the defaults are the base's.
set timing_corners {slow}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set rc_from [expr {[info exists ::env(RC_FROM)] ? $::env(RC_FROM) : "12_eco.odb"}]
set rc_spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "12_eco_rc.spef"}]
open_stage $rc_from
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$rc_spef.tmp
file rename -force $results_dir/$rc_spef.tmp $results_dir/$rc_spef
