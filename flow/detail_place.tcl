source [file join [file dirname [info script]] common.tcl]
open_stage 7_stitched.odb

# PLACEMENT REGIONS
release_regions

# SCAN ENABLE
# Case analysis holds the scan enable at 0, and buffer_ports and repair_design pass over a constant input, which
# left one buffer driving its 13,709 pins in run F1. The case analysis is lifted for port buffering and electrical
# repair, and comes back with the SDC after them.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so the scan mode gets its buffer by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
foreach port {scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_$primary_tag \
    -buffer_name ${port}_buffer
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
read_sdc $project_dir/constraints/func.sdc

# LEGALISATION
global_connect
check_supplies
detailed_placement -max_displacement $legalise_displacement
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
