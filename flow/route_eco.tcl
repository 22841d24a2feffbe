set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
source [file join [file dirname [info script]] route_procs.tcl]
source [file join [file dirname [info script]] slew_procs.tcl]
# The threshold-voltage stage has mended setup without moving a cell, so this stage starts from its database; the
# swaps change no pin or wire, and the routed database's extraction stands for it.
open_stage 12_eco_vt.odb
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
# The full reroute below moves slack by a few picoseconds either way, so that hold is repaired here with 5 ps
# more than the stages before routing keep (late_settings.tcl). Run F7 ended its estimate at +10.0 ps, the old
# margin exactly, against sign-off's fast corner.
set eco_hold_margin [expr {$eco_hold_margin + 5.0}]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilisation
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_utilization $repair_utilisation -max_buffer_percent $hold_buffer_percent
report_setup_by_clock
report_hold_by_clock
report_check_types -max_slew -max_capacitance -violators

# RESET INPUT IN SHIFT MODE
# In shift mode rst_n is timed into the reset synchroniser's first stage from the earliest register's clock, and
# that stage sits on a late leaf. Run F8 missed that hold by 3.7 ps at FF with the two buffers of the first route
# pass (27.7 and 11.9 ps there). This session holds the functional SDC, whose hold false path on that input hides
# the miss from the repair above, so two more buffers go ahead of the stage. The input has 1,176 ps of setup bound
# in func and a 3,000 ps budget in shift.
set reset_load [get_pins {u_reset_sync.stage1_q$_DFF_P_/D}]
if {[llength $reset_load] != 1} {
  error "no reset synchroniser first-stage D pin"
}
set reset_place [[sta::sta_to_db_inst [get_cells {u_reset_sync.stage1_q$_DFF_P_}]] getLocation]
foreach index {1 2} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $reset_load \
    -location [list [ord::dbu_to_microns [lindex $reset_place 0]] [ord::dbu_to_microns [lindex $reset_place 1]]] \
    -buffer_name reset_delay_eco -net_name reset_delay_eco_net
}
puts "RESET delay_buffers 2 more ahead of u_reset_sync.stage1_q\$_DFF_P_/D"

# SLEW ON EXTRACTED WIRES
# Run F8 left 36 pins over 300 ps at the slow corner after the repair above, 29 of them test enables on the scan
# mode's nets, which the repair had read as clean on its estimate (slew_procs.tcl). Nets with a pin over 85% of
# the 320 ps limit on the extracted wires (the repairs' new nets have no parasitics yet) are
# repaired again on an estimate with three times the signal resistance, since the extracted slew of the worst
# such net was 2.9 times its estimate. The slew margin of 10% keeps them below 288 ps on that estimate. This comes
# after timing repair, which needs the extracted wires that the estimate replaces; the buffers go on long wires
# and constant test enables.
unset_case_analysis [get_ports scan_mode]
set slew_nets [slew_nets_over [expr {0.85 * 320}] 320]
repair_slew_nets $slew_nets 3.0 10
read_port_budgets

# CONSTANT NETS
# Run F10's three last slew pins at SS were loads of constant nets that cross the die from lane 0 (slew_procs.tcl).
# Each load of a constant net more than 20 um from the net's driver gets a local tie cell. In run F11's placed
# database every load of a constant net that is not itself a buffer or an inverter lay either within 2 um of its
# driver (the lanes' wait-id constants beside the shared units' decoders) or 58 um or more away (32 loads, all on
# nets that leave a lane), so 20 um parts the two groups. The 32 buffers that drove the long wires, and a tie that
# fed only one of them, are left without a load and go.
local_ties 20.0

# LEGALISATION
# Only new and resized cells may move, so that the other nets keep their guides.
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING
# Run F5 routed 4,121 changed nets around the others' wires. Each pass took half an hour over the whole block,
# untouched pins without an access point stopped the router twice (DRT-1231), and 6,447 markers stood after twelve
# passes. Run F7 rerouted only its 1,050 changed nets, and the router stopped on DRT-1231 again, at the scan
# enables of untouched flops, and again after that cell's nets were freed. The router's first pass over a routed
# block still takes the whole block (38 GB, as a full route), and the stop comes from the wires that it keeps:
# it finds a kept wire on a pin whose access points lie outside its window. In the mode "full" every wire goes
# and the block is routed again from the guides, which the incremental global route has brought up to date, as
# in the route stage (run F6: no violation after 8 passes in 59 minutes). In the mode "changed" only the changed
# nets lose their wires; a DRT-1231 stop names its pin in this stage's log, and that cell's nets then lose their
# wires too before the next attempt, at most three times.
set eco_route_mode full
set changed [changed_nets $placement_before]
foreach net $eco_rewired_nets {
  if {$net ni $changed} {
    lappend changed $net
  }
}
puts "ECO nets_changed [llength $changed] mode $eco_route_mode"
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports_dir/congestion_eco.rpt
set ties_removed 0
foreach name $tie_emptied_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    incr ties_removed [remove_unloaded_chain $net]
  }
}
puts "TIE unloaded_cells_removed $ties_removed"
foreach net [expr {$eco_route_mode eq "full" ? [[ord::get_db_block] getNets] : $changed}] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set eco_route_iterations [expr {$eco_route_mode eq "full" ? $route_end_iteration : 10}]
set stage_log [file join [file dirname $results_dir] logs 12_eco.log]
set attempts 0
while {[catch {detailed_route -output_drc $reports_dir/route_eco_drc.rpt -droute_end_iter $eco_route_iterations \
    -drc_report_iter_step 1 -verbose 1} message]} {
  set handle [open $stage_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[incr attempts] > 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error "detailed route: $message"
  }
  set pin [lindex $pins end]
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin {}]]
  if {$inst eq "NULL"} {
    error "detailed route: $message, and no instance for $pin"
  }
  set freed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "ECO access_retry $attempts pin $pin nets_freed $freed"
}
report_design_area

save_stage 12_eco.odb
