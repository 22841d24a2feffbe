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
# A path list from find_timing_paths lasts only until the next search, so each slack is read at once.
foreach clock {clk dma_clk hclk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  puts [format "TIMING %-7s setup worst_slack_ps %.1f tns_ps %.1f violating_endpoints %d" $clock $worst $total $count]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
check_constrained

save_stage 8_placed.odb
