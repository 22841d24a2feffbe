source [file join [file dirname [info script]] common.tcl]
open_stage 8_placed.odb

# TIMING BEFORE REPAIR
estimate_parasitics -placement
report_setup_by_clock
report_worst_by_module 20

# SETUP REPAIR
# Port buffers and electrical repair were done before legalisation. Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilisation

# LEGALISATION
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_setup_by_clock
report_vt_share
report_worst_by_module 20
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
report_design_area
check_constrained

save_stage 9_repaired.odb
