# REPAIR ON EXTRACTED WIRES
# The base's closure stage and each ECO revision's repair stages run this script (Makefile, CLOSURE and ECO LAYOUT).
# An ECO revision's routed database is routed again in full after the patch (eco/apply.tcl), so the base's nets
# take new wires too. Run A2 (ECO A on F12) then missed at sign-off what the base had met: clk setup by 8.8 ps at
# SS on a lane 0 RAM-to-RAM path, dma_clk hold by 2.7 ps at FF on one scan input, and 10 slew pins at SS on four
# nets, each driven by a register's QN across a long wire (three scan links between lanes and one new flop's
# link to its follower). The revision's flow had only the slew and sizing stages after the route, and the sizing
# stage passes over registers. This stage repairs the three classes on the slew stage's database and the ECO
# route's extraction, with as few new cells as possible, since the revision may add 300 cells in all:
# - setup by flavour swaps along the missing paths (vt_procs.tcl), which move no cell and no wire;
# - slew: a net with a pin over 95% of the limit gets a buffer beside its driver where a register drives it, and
#   a driver of twice the drive otherwise, as the base's sizing stage gives (route_slew_size.tcl);
# - hold by one RVT buffer ahead of each endpoint below the hold target at FF, where the endpoint's setup slack
#   at SS can give the buffer's delay.
# Only the new and resized cells may move in legalisation, and only their nets lose their wires. The stage saves
# that database as REPAIR_TO's name with _placed, and the route stage (eco/repair_route.tcl) routes it to REPAIR_TO.
# The router's passes can move neighbouring wires too, so a revision runs both a second time on the extraction of
# the first route (REPAIR_FROM, REPAIR_SPEF and REPAIR_TO name the databases), and its final stage reads the second
# pass's database. The base's closure stage runs one pass, on the sizing stage's database and its extraction.
set timing_corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow common.tcl]
source [file join [file dirname $eco_dir] flow late_stages.tcl]
source [file join [file dirname $eco_dir] flow vt_procs.tcl]
source [file join [file dirname $eco_dir] flow slew_procs.tcl]
source [file join [file dirname $eco_dir] flow slew_hold_procs.tcl]
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "12_slew_vt.odb"}]
set repair_spef [expr {[info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : "12_eco_rc.spef"}]
set repair_to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "12_repair.odb"}]
set repair_setup_margin 10.0         ;# ps at SS, as the base's threshold-voltage stage (late_settings.tcl)
set repair_hold_target 4.0           ;# ps at FF; run A2's flow and sign-off read the same -2.7 ps there
set repair_hold_setup_floor 40.0     ;# ps at SS that an endpoint must keep to take a hold buffer
set repair_hold_master BUFx2_ASAP7_75t_R
set repair_hold_cap 20               ;# hold buffers at most (a revision may add 300 cells in all)
set repair_slew_pick 304.0           ;# ps at SS, 95% of the 320 ps limit, as the sizing stage's pick
set repair_slvt_limit 25.0           ;# percent of the cells, the specification's limit
set repair_slew_master BUFx4_ASAP7_75t_SL
set repair_cap_pick 0.95             ;# of a pin's capacitance limit, as the slew pick
set repair_scan_guard 40.0           ;# ps of hold at FF under which a buffered net's scan input gets a delay cell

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

# The later changes add or resize cells, so the snapshot is taken after the swaps, and the swapped cells keep their
# wires.
set placement_before [placement_snapshot]
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

# SLEW
# The case analysis on scan_mode is lifted while the nets are picked, so that scan links are judged too.
unset_case_analysis [get_ports scan_mode]
set register_nets {}
set size_drivers [dict create]
set size_nets [dict create]
foreach net [slew_nets_over $repair_slew_pick 320] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "slew: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend register_nets $net
    puts "REPAIR slew net [$net getName] driver [$inst getName] $master, buffer"
  } else {
    dict set size_drivers [$inst getName] $inst
    dict set size_nets [$inst getName] $net
  }
}

# A register's net: the buffer beside the register drives the long wire, so the register sees a short one and the
# far loads a sharp edge, which comes earlier too. Run A3's first repair stage gave four such nets (three on clk) a
# buffer and no more, and clk hold at FF then read -6.8 ps on one endpoint on the extraction after its route, where
# it had read +5.0 ps or more before; the changed nets were only those of the new buffers. Each scan input on such
# a net whose hold at FF stood under the guard before gets a delay cell ahead of it; scan paths have some 800 ps
# of setup to give.
proc endpoint_hold_slack {pin} {
  set worst inf
  foreach path [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The buffer goes at the pin itself, so that a macro input's buffer stands by the macro's pin edge rather than at
# the macro's origin (run B5's second pass put one there); the legaliser then takes it to the nearest free site.
proc buffer_at {master pin prefix} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  insert_buffer -buffer_cell $master -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $prefix -net_name ${prefix}_net
}

set slew_buffers 0
set scan_guards 0
foreach net $register_nets {
  set guarded {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set name [[$iterm getInst] getName]/SI
      set slack [endpoint_hold_slack [get_pins $name]]
      if {$slack < $repair_scan_guard} {
        lappend guarded [list $name $slack]
      }
    }
  }
  set driver [[net_driver $net] getInst]
  set place [$driver getLocation]
  insert_buffer -net [$net getName] -buffer_cell $repair_slew_master \
    -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
    -buffer_name eco_slew -net_name eco_slew_net
  incr slew_buffers
  puts "REPAIR slew buffer on [$net getName] beside [$driver getName]"
  foreach item $guarded {
    lassign $item name slack
    buffer_at $repair_hold_master [get_pins $name] eco_scan_guard
    incr scan_guards
    puts [format "REPAIR scan_guard %s hold %.1f ps before" $name $slack]
  }
}

# Any other driver takes the smallest master of its function and flavour with at least twice its drive. A resize
# is undone where the worst hold path through the cell at FF then ends below both its slack before and the ECO hold
# margin.
proc stronger_drive {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive fast vt]} {
    return NULL
  }
  for {set candidate_drive [expr {2 * $drive}]} {$candidate_drive <= 4 * $drive} {incr candidate_drive} {
    foreach suffix {"" f} {
      set name ${base}x${candidate_drive}${suffix}_ASAP7_75t_$vt
      set candidate [[ord::get_db] findMaster $name]
      if {$candidate eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        return $candidate
      }
    }
  }
  return NULL
}

proc resize_driver {name inst reason} {
  global eco_hold_margin
  set old [$inst getMaster]
  if {[$old getType] ne "CORE" || [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} [$old getName]]} {
    puts "REPAIR $reason driver $name [$old getName] is not sized"
    return 0
  }
  set new [stronger_drive $old]
  if {$new eq "NULL"} {
    puts "REPAIR $reason driver $name [$old getName] has no stronger master"
    return 0
  }
  set before [hold_through $inst]
  $inst swapMaster $new
  set after [hold_through $inst]
  if {$after < $before && $after < $eco_hold_margin} {
    $inst swapMaster $old
    puts [format "REPAIR %s driver %s %s undone, hold %.1f to %.1f ps" $reason $name [$new getName] $before $after]
    return 0
  }
  puts [format "REPAIR %s driver %s %s to %s, hold %.1f to %.1f ps" $reason $name [$old getName] [$new getName] \
    $before $after]
  return 1
}

# A driver without a stronger master, or whose resize the hold guard undid, gets a buffer beside it that drives
# the long wire, as a register does, where the worst path through it keeps the hold step's setup floor at SS. Run
# B4's sign-off read gen_lane[1].u_lane/_30480_ (INVx1, RVT) at 324.6 ps at SS into two macro inputs: both passes
# had undone its INVx2, which took the hold at FF of one of those inputs from 22.6 to 1.2 ps. The buffer adds
# delay on those paths instead. Clock gates, ties and the other cells that are not sized get none.
proc buffer_beside_driver {net inst reason} {
  global repair_slew_master repair_hold_setup_floor
  set master [[$inst getMaster] getName]
  if {[$net getSigType] eq "CLOCK" || [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} {
    puts "REPAIR $reason net [$net getName] driver [$inst getName] $master gets no buffer"
    return 0
  }
  set driver [net_driver $net]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set setup inf
  foreach path [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  if {$setup < $repair_hold_setup_floor} {
    puts [format "REPAIR %s net %s driver %s gets no buffer, setup %.1f ps" $reason [$net getName] [$inst getName] \
      $setup]
    return 0
  }
  set place [$inst getLocation]
  insert_buffer -net [$net getName] -buffer_cell $repair_slew_master \
    -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
    -buffer_name eco_$reason -net_name eco_${reason}_net
  puts [format "REPAIR %s buffer on %s beside %s, setup %.1f ps" $reason [$net getName] [$inst getName] $setup]
  return 1
}

set resized 0
dict for {name inst} $size_drivers {
  if {[resize_driver $name $inst slew]} {
    incr resized
  } elseif {[buffer_beside_driver [dict get $size_nets $name] $inst slew]} {
    incr slew_buffers
  }
}

# CAPACITANCE
# Run B3's sign-off read lane_res_data[260] at 23.93 fF against its AOI21x1 driver's limit of 23.04 fF at every
# corner: a 62 um net between lane 1 and the result arbiter after the revision's full reroute. The flow's
# extraction read the same. In this OpenSTA, report_check_types -max_capacitance -violators lists no pin even
# with that one over, while the report without -violators gives the worst pin; so the worst pin is read one at a
# time until it stands within the pick of its limit. Its driver takes the stronger master as above; a driver with
# none (AOI21 has no x2 in the kit) or whose resize the hold guard undid gets a buffer beside it, which then
# drives the long wire. The buffered net keeps its old extraction in this session, so the loop stops when a driver
# comes back; the second pass reads the route's new extraction.
proc worst_capacitance_pin {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $text -> name limit cap]} {
    error "capacitance: no pin in the report:\n$text"
  }
  return [list $name $limit $cap]
}
set cap_resized 0
set cap_buffers 0
set cap_seen {}
while 1 {
  lassign [worst_capacitance_pin] name limit cap
  if {$cap <= $repair_cap_pick * $limit} {
    puts [format "REPAIR capacitance worst %s %.2f fF of %.2f" $name $cap $limit]
    break
  }
  if {![llength [get_pins -quiet $name]]} {
    puts [format "REPAIR capacitance left %s %.2f fF of %.2f, not a cell's pin" $name $cap $limit]
    break
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  if {[$inst getName] in $cap_seen} {
    puts [format "REPAIR capacitance stops at %s %.2f fF of %.2f, repaired once in this pass" $name $cap $limit]
    break
  }
  lappend cap_seen [$inst getName]
  if {[resize_driver [$inst getName] $inst capacitance]} {
    incr cap_resized
    incr resized
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  if {![buffer_beside_driver $net $inst capacitance]} {
    puts [format "REPAIR capacitance left %s %.2f fF of %.2f" $name $cap $limit]
    break
  }
  incr cap_buffers
}
puts "REPAIR capacitance resized $cap_resized buffers $cap_buffers"
set slew_nets [expr {[llength $register_nets] + [dict size $size_drivers]}]
puts "REPAIR slew_nets $slew_nets buffers $slew_buffers scan_guards $scan_guards resized $resized"
read_port_budgets
report_setup_by_clock
report_hold_by_clock

# HOLD BY DELAY CELLS
# The nets that the slew repair changed keep their extracted wires or have none, so this is an estimate for
# them; the scan guards above cover the case that is known to fail. Each round reads the endpoints below the target
# at FF once, then puts one buffer at each, beside the endpoint's cell, the worst first. An endpoint takes at most
# two buffers, and a port or an endpoint without the setup slack takes none; past the cap the endpoints are named
# in the log and left.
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
    buffer_at $repair_hold_master $pin eco_hold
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


# LEGALISATION
# Only the new and resized cells may move. Their nets lose their wires here and keep their new guides; the route
# stage (eco/repair_route.tcl) routes them in processes of its own and writes REPAIR_TO.
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose
set changed [changed_nets $placement_before]
set added [expr {$hold_buffers + $slew_buffers + $scan_guards + $cap_buffers}]
puts "REPAIR cells_added $added resized $resized nets_changed [llength $changed]"
proc free_wires {nets} {
  set freed 0
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

if {![llength $changed]} {
  global_route -end_incremental
} else {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/congestion_[file rootname $repair_to].rpt
  free_wires $changed
}
# The route stage routes every net that has no wires now. The changed nets are not all of them: a resize that the
# hold guard undid leaves the cell as it was, but the incremental global route has taken its nets' wires all the
# same. Run B3's second pass undid one such resize, found no changed net and skipped its route, and the final
# database had two nets without wires.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "REPAIR nets_to_route [llength $unrouted], of which changed [llength $changed]"
report_design_area
report_vt_share

set placed_to [file rootname $repair_to]_placed.odb
save_stage $placed_to
set handle [open $results_dir/[file rootname $placed_to].nets w]
puts $handle "nets_to_route [llength $unrouted]"
close $handle

