# REVISION REPAIR ON EXTRACTED WIRES
# An ECO revision's routed database is routed again in full after the patch (eco/apply.tcl), so the base's nets
# take new wires too. Run A2 (ECO A on F12) then missed at sign-off what the base had met: clk setup by 8.8 ps at
# SS on a lane 0 RAM-to-RAM path, dma_clk hold by 2.7 ps at FF on one scan input, and 10 slew pins at SS on four
# nets, each driven by a register's QN across a long wire (three scan links between lanes and one new flop's
# link to its follower). The revision's flow had only the slew and sizing stages after the route, and the sizing
# stage passes over registers. This stage repairs the three classes on the slew stage's database and the ECO
# route's extraction, with as few new cells as possible, since the revision may add 300 cells in all:
# - setup by flavour swaps along the missing paths (vt_procs.tcl), which move no cell and no wire;
# - hold by one RVT buffer ahead of each endpoint below the hold target at FF, where the endpoint's setup slack
#   at SS can give the buffer's delay;
# - slew on nets driven by a register, by buffers from repair_design on those nets alone (slew_procs.tcl).
# Only the new cells may move in legalisation, and only the nets on new cells lose their wires and are routed
# again. The sizing stage that follows reads this stage's own extraction.
set timing_corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow common.tcl]
source [file join [file dirname $eco_dir] flow late_stages.tcl]
source [file join [file dirname $eco_dir] flow vt_procs.tcl]
source [file join [file dirname $eco_dir] flow slew_procs.tcl]
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "12_slew_vt.odb"}]
set repair_spef [expr {[info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : "12_eco_rc.spef"}]
set repair_setup_margin 10.0         ;# ps at SS, as the base's threshold-voltage stage (late_settings.tcl)
set repair_hold_target 4.0           ;# ps at FF; run A2's flow and sign-off read the same -2.7 ps there
set repair_hold_setup_floor 40.0     ;# ps at SS that an endpoint must keep to take a hold buffer
set repair_hold_master BUFx2_ASAP7_75t_R
set repair_hold_cap 20               ;# hold buffers at most, of the revision's 300 new cells
set repair_slew_pick 304.0           ;# ps at SS, 95% of the 320 ps limit, as the sizing stage's pick
set repair_slvt_limit 25.0           ;# percent of the cells, the specification's limit

open_stage $repair_from
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir
# The slew stage changes flavours only, so the ECO route's extraction stands for its wires.
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/$repair_spef
}
read_port_budgets
puts "REPAIR before"
report_setup_by_clock
report_hold_by_clock
report_vt_share

# SETUP BY FLAVOUR
set setup_swaps [speed_up_setup $repair_setup_margin 8 $repair_slvt_limit]
puts "REPAIR setup_swaps $setup_swaps"

# Every later change adds a cell, so the snapshot is taken after the swaps and the swapped cells keep their wires.
set placement_before [placement_snapshot]
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

# HOLD BY DELAY CELLS
# Each round reads the endpoints below the target at FF once, then puts one buffer at each, beside the endpoint's
# cell, the worst first. An endpoint takes at most two buffers, and a port or an endpoint without the setup slack
# takes none; past the cap the endpoints are named in the log and left.
proc endpoint_setup_slack {pin} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set hold_buffers 0
set hold_taken [dict create]
for {set round 0} {$round < 2} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $repair_hold_target \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set round_buffers 0
  foreach item $endpoints {
    lassign $item name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "REPAIR hold $name ${slack} ps is a port, no buffer"
      continue
    }
    set setup [endpoint_setup_slack $pin]
    if {$setup < $repair_hold_setup_floor} {
      puts [format "REPAIR hold %s %.1f ps, setup %.1f ps is under the floor, no buffer" $name $slack $setup]
      continue
    }
    if {[dict exists $hold_taken $name] && [dict get $hold_taken $name] >= 2} {
      puts [format "REPAIR hold %s %.1f ps has two buffers already" $name $slack]
      continue
    }
    if {$hold_buffers >= $repair_hold_cap} {
      puts [format "REPAIR hold %s %.1f ps, the cap of %d buffers is reached" $name $slack $repair_hold_cap]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set place [$inst getLocation]
    insert_buffer -buffer_cell $repair_hold_master -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
      -buffer_name eco_hold -net_name eco_hold_net
    dict incr hold_taken $name
    incr hold_buffers
    incr round_buffers
    puts [format "REPAIR hold %s %.1f ps, setup %.1f ps, buffer %d" $name $slack $setup [dict get $hold_taken $name]]
  }
  if {!$round_buffers} {
    break
  }
}
puts "REPAIR hold_buffers $hold_buffers"
report_setup_by_clock
report_hold_by_clock

# SLEW ON NETS THAT A REGISTER DRIVES
# The case analysis on scan_mode is lifted while the nets are picked, so that scan links are judged too. Nets with
# any other driver are left to the sizing stage. The repair works on an estimate, which replaces the extraction,
# so it comes last.
unset_case_analysis [get_ports scan_mode]
# The registers themselves are held, so that the repair buffers their nets and does not resize a clock sink.
set register_nets {}
set registers {}
foreach net [slew_nets_over $repair_slew_pick 320] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        lappend register_nets $net
        if {![[$iterm getInst] isDoNotTouch]} {
          [$iterm getInst] setDoNotTouch 1
          lappend registers [$iterm getInst]
        }
        puts "REPAIR slew net [$net getName] driver [[$iterm getInst] getName] $master"
      }
    }
  }
}
set slew_buffers 0
if {[llength $register_nets]} {
  set slew_buffers [repair_slew_nets $register_nets 3.0 10]
}
foreach inst $registers {
  $inst setDoNotTouch 0
}
# Should the repair leave the nets as they are, each gets one SLVT BUFx4 beside its register, which then drives a
# short wire while the buffer drives the long one.
if {[llength $register_nets] && !$slew_buffers} {
  foreach net $register_nets {
    set driver [[net_driver $net] getInst]
    set place [$driver getLocation]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
      -buffer_name eco_slew -net_name eco_slew_net
    incr slew_buffers
    puts "REPAIR slew buffer on [$net getName] beside [$driver getName]"
  }
}
puts "REPAIR slew_nets [llength $register_nets] slew_buffers $slew_buffers"
read_port_budgets

# LEGALISATION AND ROUTING
# Only the new cells may move. Their nets lose their wires; a DRT-1231 stop names its pin in this stage's log, and
# that cell's nets lose their wires too before the next attempt, at most three times.
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose
set changed [changed_nets $placement_before]
puts "REPAIR cells_added [expr {$hold_buffers + $slew_buffers}] nets_changed [llength $changed]"
if {![llength $changed]} {
  global_route -end_incremental
} else {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/congestion_repair.rpt
  foreach net $changed {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set stage_log [file join [file dirname $results_dir] logs 12_repair.log]
  set attempts 0
  while {[catch {detailed_route -output_drc $reports_dir/route_repair_drc.rpt -droute_end_iter 10 \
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
    puts "REPAIR access_retry $attempts pin $pin nets_freed $freed"
  }
}
report_design_area
report_vt_share

save_stage 12_repair.odb
