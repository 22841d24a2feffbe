set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
open_stage 12_routed.odb
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir

# TIMING ON EXTRACTED WIRES
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/12_routed_rc.spef
}
read_port_budgets
report_setup_by_clock
report_hold_by_clock
set placement_before [placement_snapshot]
set eco_rewired_nets {}
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

# PORT REGISTER CLOCKS
# Sign-off keeps each port register within 5% of its clock's period of the mean arrival (58.8 ps on clk).
advance_late_port_registers clk [expr {0.05 * 1176}] 10.0 2

# SLEW AND CAPACITANCE
# The test enables of the clock gates' copies are held by case analysis in both modes, and repair passes over a
# constant net. The case analysis on scan_mode, which drives them, is lifted while the design is repaired and then
# read again with the SDC.
unset_case_analysis [get_ports scan_mode]
repair_design
read_port_budgets

# SETUP AND HOLD
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilisation
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
delay_reset_input {u_reset_sync.stage1_q$_DFF_P_/D} BUFx2_ASAP7_75t_R 2
report_setup_by_clock
report_hold_by_clock
report_check_types -max_slew -max_capacitance -violators

# LEGALISATION
# Only new and resized cells may move, so that the rest of the routing stands.
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set rerouted [dict create]
foreach net [concat [changed_nets $placement_before] $eco_rewired_nets [neighbour_nets [changed_instances $placement_before] 500 -1]] {
  dict set rerouted [$net getName] $net
}
set changed [dict values $rerouted]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets_rerouted [llength $changed]"
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports_dir/congestion_eco.rpt
# The router keeps every other net's wires for its first three passes and then repairs what is left around
# them. Each pass over the whole block takes about half an hour, so the stage stops after a bounded number.
set eco_route_iterations 12
# A pin still left without an access point stops the router with DRT-1231, whose pin is read back from this
# stage's log. Its cell's nets and its neighbours' are then routed again as well, at most twice.
set stage_log [file join [file dirname $results_dir] logs 12_eco.log]
set attempts 0
while {[llength $changed] && [catch {detailed_route -output_drc $reports_dir/route_eco_drc.rpt \
    -droute_end_iter $eco_route_iterations -verbose 1} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [set handle [open $stage_log]]]]
  close $handle
  if {[incr attempts] > 2 || $message ne "DRT-1231" || ![llength $pins]} {
    error $message
  }
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} [lindex $pins end] {}]]
  if {$inst eq "NULL"} {
    error "$message: no instance for [lindex $pins end]"
  }
  set nets [neighbour_nets [list $inst] 1000 300]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO access_retry $attempts pin [lindex $pins end] nets [llength $nets]"
}
report_design_area

save_stage 12_eco.odb
