set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage 12_routed.odb
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/12_routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/12_routed.spef
}
read_port_budgets
report_setup_by_clock
report_hold_by_clock
set placement_before [placement_snapshot]

# REPAIR
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilisation
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
report_setup_by_clock
report_hold_by_clock

# LEGALISATION
# Only new and resized cells may move, so that the rest of the routing stands.
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set changed [changed_nets $placement_before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets_rerouted [llength $changed]"
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports_dir/congestion_eco.rpt
# Each pass over the whole routed block takes minutes, and the last few markers of a first pass can stand
# through dozens of them, so the ECO's routing stops after a bounded number. The final stage times the result.
set eco_route_iterations 12
if {[llength $changed]} {
  detailed_route -output_drc $reports_dir/route_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
}
report_design_area

save_stage 12_eco.odb
