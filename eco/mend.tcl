# REVISION MEND: STATIC TEST NETS OVER THE SLEW LIMIT, AND CLOCK WIRES OVER CELLS
# Each revision runs this stage after each repair pass's route, on that route's database (MEND_FROM) and its
# extraction (MEND_SPEF). Run A5's sign-off (ECO A on F14) failed on two things that the repair stage leaves:
# - 60 pins over the slew limit (up to 659.5 ps at SS): the test enables of 76 clock gates in lane 2, on one net
#   that scan_en and scan_mode set. Its driver (BUFx16f) has no stronger master, and the repair stage gives a
#   driver a buffer only where the worst path through it keeps its setup floor, which this net, read with
#   scan_mode's case analysis lifted, does not (-1,381.6 ps). scan_mode and scan_en are constant in both modes,
#   so the nets that they set have no path that sign-off times, but every pin's slew is judged. Such a net over
#   the pick has its loads split by location into parts, and every part but the one nearest the driver gets a
#   buffer at its centre.
# - 4 shorts between held clock wires and new flops (eco/clock_conflicts.tcl). Every kept clock net whose wire
#   conflicts with a cell loses its wire here and is routed with the changed nets, keeping its guides.
# - One corner spacing on M4 between the held wire of clknet_0_clk and a signal net, which the revision's route
#   had not marked. No check of the stage finds such a case: the revision names both nets (MEND_FREE).
# Run B7's sign-off (ECO B on F14) failed one slew pin more: lane_res_keep[4], a 155 um wire from lane 0 to the
# result arbiter, 350.8 ps at its load at SS with 91 ps at its driver. Its first mend pass left the net to the
# repair stage, whose second pass, finding no stronger master for the OR2x4 driver, put a BUFx4 beside it, as
# weak as the driver, and the wire stayed as slow. Where the slew comes from the wire, not the driver, no driver
# mends it: such a net gets a buffer halfway along the line from its driver to the loads over the pick.
# Only the new buffers may move in legalisation. The stage saves MEND_TO's name with _placed and the count of
# nets to route beside it, and the route stage (eco/repair_route.tcl) routes them to MEND_TO.
set timing_corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow common.tcl]
source [file join [file dirname $eco_dir] flow late_stages.tcl]
source [file join [file dirname $eco_dir] flow slew_procs.tcl]
source [file join $eco_dir clock_wires.tcl]
source [file join $eco_dir clock_conflicts.tcl]
set mend_from $::env(MEND_FROM)
set mend_spef $::env(MEND_SPEF)
set mend_to $::env(MEND_TO)
set mend_slew_pick 304.0               ;# ps at SS, 95% of the 320 ps limit, as the repair stage's pick
set mend_part_loads 40                 ;# loads a part at most
set mend_part_span 70.0                ;# um, half the perimeter of a part's box at most
set mend_buffer_master BUFx6f_ASAP7_75t_R
set mend_buffer_cap 4                  ;# buffers a pass at most (a revision may add 300 cells in all)
set mend_static_ports {scan_mode scan_en}
set mend_wire_share 0.5                ;# of the pick: a driver pin at a lower slew leaves the cause to the wire
set mend_wire_setup_floor 40.0         ;# ps at SS that the worst path through the driver keeps for a wire buffer

open_stage $mend_from
set block [ord::get_db_block]
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/$mend_spef
}
read_port_budgets

# STATIC TEST NETS
# The nets that the static ports and tie cells set, through any combinational cell whose inputs are all on such
# nets: the test enables of the clock gates are scan_en or scan_mode through an OR gate.
proc static_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "mend: no port $name"
    }
    lappend queue [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![$master isCore] || [$master isSequential]
          || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        continue
      }
      set all_static 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![dict exists $nets [[$input getNet] getName]])} {
          set all_static 0
          break
        }
      }
      if {!$all_static} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set static_nets [static_tree_nets $mend_static_ports]
puts "MEND static_nets [dict size $static_nets]"
foreach port $mend_static_ports {
  unset_case_analysis [get_ports $port]
}
set placement_before [placement_snapshot]
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

# WIRE-BOUND NETS
# A net that the static ports do not set, with a pin over the pick while its driver's pin stays under a share of
# the pick, is slow in its wire. Its loads over the pick move to one buffer halfway between the driver's pin and
# their centre, where the worst path through the driver keeps the setup floor at SS. Any other such net is the
# repair stage's: a stronger driver or a buffer beside it.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mend_wire_net {net} {
  global mend_slew_pick mend_wire_share mend_wire_setup_floor mend_buffer_master
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "mend: net [$net getName] has no driver"
  }
  set driver_pin [get_pins [pin_name $driver]]
  set driver_slew [get_property $driver_pin slew_max]
  if {$driver_slew >= $mend_wire_share * $mend_slew_pick} {
    puts [format "MEND slew net %s driver %s at %.1f ps: left to the repair stage" [$net getName] \
      [pin_name $driver] $driver_slew]
    return 0
  }
  set setup inf
  foreach path [find_timing_paths -path_delay max -corner slow -through $driver_pin -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  if {$setup < $mend_wire_setup_floor} {
    puts [format "MEND slew net %s gets no wire buffer, setup %.1f ps" [$net getName] $setup]
    return 0
  }
  set pins {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {[llength $pin] != 1} {
      error "mend: no timing pin for [pin_name $iterm]"
    }
    if {[get_property $pin slew_max] > $mend_slew_pick} {
      lappend pins $pin
      lassign [$iterm getAvgXY] found load_x load_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] load_x load_y
      }
      incr x $load_x
      incr y $load_y
    }
  }
  if {![llength $pins]} {
    error "mend: net [$net getName] has no load over the pick"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  }
  set x [expr {($driver_x + $x / [llength $pins]) / 2}]
  set y [expr {($driver_y + $y / [llength $pins]) / 2}]
  insert_buffer -buffer_cell $mend_buffer_master -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name mend_wire \
    -net_name mend_wire_net
  puts [format "MEND wire buffer on %s for %d loads at (%.1f, %.1f) um, driver %.1f ps, setup %.1f ps" \
    [$net getName] [llength $pins] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $driver_slew $setup]
  return 1
}

set buffers 0
foreach net [slew_nets_over $mend_slew_pick 320] {
  if {![dict exists $static_nets [$net getName]]} {
    if {$buffers >= $mend_buffer_cap} {
      error "mend: net [$net getName] needs more than the $mend_buffer_cap buffers that the stage may add"
    }
    incr buffers [mend_wire_net $net]
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "mend: net [$net getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set parts [split_by_location $loads $mend_part_loads $mend_part_span]
  # The part whose centre lies nearest the driver stays on the driver's net.
  set ranked {}
  foreach part $parts {
    set x 0
    set y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part]
  }
  set ranked [lsort -integer -index 0 $ranked]
  puts "MEND slew net [$net getName] loads [llength $loads] parts [llength $parts]"
  foreach item [lrange $ranked 1 end] {
    lassign $item distance x y part
    if {$buffers >= $mend_buffer_cap} {
      error "mend: net [$net getName] needs more than the $mend_buffer_cap buffers that the stage may add"
    }
    set pins {}
    foreach iterm $part {
      lappend pins {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $pins] != [llength $part]} {
      error "mend: [llength $pins] timing pins for the [llength $part] loads of a part of [$net getName]"
    }
    insert_buffer -buffer_cell $mend_buffer_master -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name mend_slew \
      -net_name mend_slew_net
    incr buffers
    puts [format "MEND slew buffer on %s for %d loads at (%.1f, %.1f) um" [$net getName] [llength $part] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
puts "MEND slew_buffers $buffers"

# LEGALISATION
set locked [lock_unchanged $placement_before]
detailed_placement
unlock $locked
check_placement -verbose
set changed [changed_nets $placement_before]
if {![llength $changed]} {
  global_route -end_incremental
} else {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/congestion_[file rootname $mend_to].rpt
  foreach net $changed {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# CLOCK WIRES OVER CELLS
# Read after legalisation, so that the new buffers count too. A net's guides stay, and the route stage routes it
# with the signal nets.
set conflicts [clock_wire_conflicts [clock_nets]]
dict for {name items} $conflicts {
  puts "MEND clock_wire_conflict $name [lsort -unique $items]"
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
}
puts "MEND clock_nets_freed [dict size $conflicts]"

# NETS NAMED BY THE REVISION
# The first pass of a revision may name nets whose wires go here too (MEND_FREE, a file of net names and comments,
# with names as the database spells them), where a route
# with the clock wires held left a rule broken that no marker showed. Each such net is routed with the others, so
# the router then sees both sides of the rule.
if {[info exists ::env(MEND_FREE)] && $::env(MEND_FREE) ne ""} {
  set handle [open $::env(MEND_FREE)]
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    foreach name [regexp -all -inline {\S+} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "mend: no net $name, which $::env(MEND_FREE) names"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "MEND named_net_freed $name"
    }
  }
  close $handle
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "MEND cells_added $buffers nets_changed [llength $changed] nets_to_route [llength $unrouted]"
puts "REPAIR nets_to_route [llength $unrouted]"
report_design_area

set placed_to [file rootname $mend_to]_placed.odb
save_stage $placed_to
set handle [open $results_dir/[file rootname $placed_to].nets w]
puts $handle "nets_to_route [llength $unrouted]"
close $handle
