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
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "ROUTE non_default_rules_removed $rule_nets"

# FIRST GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports_dir/congestion_first.rpt \
  -allow_congestion
estimate_parasitics -global_routing
read_port_budgets
report_setup_by_clock
report_hold_by_clock

# REPAIR ON ROUTES
# Repair inside the incremental route crashed in its legalisation (signal 11 in GlobalRouter::addDirtyNet), so
# the repairs run on this route's parasitics, the cells are legalised, and the next stage routes afresh.
# Hold repair here made no progress in 35 minutes on 1,646 endpoints (run E2), as in run G1, so the hold misses
# that routing adds wait for the ECO stage.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilisation
report_hold_classes $hold_margin
report_setup_by_clock
report_hold_by_clock
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 11_route_repaired.odb
