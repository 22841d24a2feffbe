set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage $::env(FINAL_FROM)
set reports_dir [file join [file dirname $results_dir] reports]

# FILL
# Each threshold voltage has its own implant, so the fillers and decaps of every flavour in use are given, or the
# filler placement stops at the first row gap between cells of a flavour it has none of (DPL-0050).
set fill_cells {}
foreach tag $vt_tags {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/final.v

# TIMING ON EXTRACTED WIRES
# Run F1's report, timed straight after extract_parasitics with two corners defined, read +110 ps of setup on
# clk where sign-off read -892 ps at SS. The extraction is now written out and read back for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/final.spef
}
read_port_budgets
report_clock_figures
report_setup_by_clock
report_hold_by_clock
report_vt_share
report_worst_by_module 20
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -corner fast -fields {slew cap}
report_design_area

# COMPARE-AND-ADVANCE LOOP
# Each lane's key register through the compare to its own load enable and data inputs.
set key_registers [get_cells -hierarchical -regexp {.*u_searcher\.key_q\[.*}]
set key_gates [get_cells -hierarchical -regexp {.*u_searcher\.u_key_gate.*}]
set key_enables [get_pins -of_objects $key_gates -filter "direction == input && is_clock == 0"]
puts "LOOP key_registers [llength $key_registers] gate_inputs [llength $key_enables]"
report_checks -path_delay max -from $key_registers -to $key_enables -group_path_count 3 -endpoint_path_count 1 \
  -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -from $key_registers -to $key_registers -group_path_count 3 -endpoint_path_count 1 \
  -corner slow -format end
