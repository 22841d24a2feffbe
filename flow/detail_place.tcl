source [file join [file dirname [info script]] common.tcl]
open_stage 7_stitched.odb

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so the scan controls get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_$primary_tag \
    -buffer_name ${port}_buffer
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALISATION
global_connect
check_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
report_setup_by_clock
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
check_constrained

save_stage 8_placed.odb
