set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage 11_global_routed.odb
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir

# DETAILED ROUTE
# The pass routes through the global router's overflow and stops after iteration 8, so that the routed
# database and its violations reach sign-off in the time of one session (run F1 stopped after iteration 3).
set first_pass_iterations 8
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -droute_end_iter [expr {min($route_end_iteration, $first_pass_iterations)}] -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports_dir/antennas.rpt

save_stage 12_routed.odb
