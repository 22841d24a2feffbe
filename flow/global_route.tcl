set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage 10_clocked.odb
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir

# CLOCK NET RULES
# The tree's nets carry a non-default rule. Under overflow the router drops those rules one net at a time
# and restarts its overflow loop after each (GRT-0273, about ten minutes a net here), so they go first.
set over_macro_adjustment 0.10
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "ROUTE non_default_rules_removed $rule_nets"

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
# M6 is the only horizontal layer over the macro columns, which the lanes' buses to the shared channel must
# cross, and it has no pins to reach there. With the lanes in their channels (run F2) 1,307 of the 1,838
# overflow stood on M6 over the separator column, so M6 keeps fewer tracks back.
set_global_routing_layer_adjustment M6 $over_macro_adjustment
pin_access
# The first full pass routes through its overflow, so that detailed routing and sign-off show where it lies.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports_dir/congestion.rpt \
  -allow_congestion -verbose

# REPAIR ON ROUTES
# On the first full pass repair_design on global-route parasitics had not finished its first pass in ten
# minutes, with the scan enable's 13,709 pins on one buffer. With the enable buffered (run F2) the repair ran,
# but the legalisation between the incremental route's start and end crashed (signal 11 in
# GlobalRouter::addDirtyNet), so repair on routes stays off and the routed database is repaired by ECO.
set repair_on_routes 0
if {$repair_on_routes} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilisation
  repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin \
    -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_timing.rpt
}

# TIMING ON ROUTES
estimate_parasitics -global_routing
report_clock_figures
report_setup_by_clock
report_hold_by_clock
report_vt_share
report_worst_by_module 20
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
check_placement -verbose
check_constrained

save_stage 11_global_routed.odb
