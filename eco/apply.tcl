set timing_corners {slow fast}
set clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow common.tcl]
source [file join [file dirname $eco_dir] flow late_stages.tcl]
source [file join $eco_dir clock_wires.tcl]
set eco_route_setup_floor -50.0   ;# ps of clk setup on the global route below which detailed routing does not start
read_db $::env(ECO_BASE_ODB)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir

# BASE STATE
# A routed base is global-routed again from scratch and then routed again in full, and a base with global routes
# only gets an incremental global route.
# Fill goes before the patch and comes back in the final stage.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO base_routed $routed base_global_routed $guided fill_removed $fill_removed"
set placement_before [placement_snapshot]
if {$routed || $guided} {
  set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
  set_global_routing_layer_adjustment M6 $over_macro_adjustment
}
if {$guided && !$routed} {
  global_route -start_incremental
}

# PATCH
# Lines are split on spaces, never parsed as Tcl lists, because database names hold backslashes.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

set handle [open $::env(ECO_PATCH)]
set patch_lines [split [string trim [read $handle]] \n]
close $handle
set new_cells {}
set new_flops {}
set removed 0
foreach line $patch_lines {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch $kind {
    cell - flop {
      set name [lindex $fields 1]
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "no master [lindex $fields 2]"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$kind eq "flop"} {
        lappend new_flops [list $inst [lindex $fields 3] [lindex $fields 4]]
      }
      lappend new_cells $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      set iterm [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find_net [lindex $fields 3]]
      $iterm connect $net
      touch $net
    }
    port {
      set bterm [$block findBTerm [lindex $fields 1]]
      touch [$bterm getNet]
      $bterm disconnect
      set net [find_net [lindex $fields 2]]
      $bterm connect $net
      touch $net
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "unknown patch line: $line"
    }
  }
}

# Nets that the patch left without any pin go too.
set nets_removed 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
global_connect
puts "ECO cells_added [llength $new_cells] flops_added [llength $new_flops] cells_removed $removed nets_removed $nets_removed"

# PLACES OF THE NEW CELLS
# Each new cell starts at the centre of the placed cells and ports that share its nets. Cells that only touch
# other new cells take the centre of those once they have a place.
proc neighbour_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {[llength $centre]} {
      lappend located [list $inst $centre]
    } else {
      lappend waiting $inst
    }
  }
  foreach item $located {
    lassign $item inst centre
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells reach no placed cell, first [[lindex $unplaced 0] getName]"
}

# CLOCKS OF THE NEW FLOPS
# A flop joins the nearest leaf of its own clock gate, which the tree stage copied to the leaves, or the nearest
# leaf driver of its clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

foreach item $new_flops {
  lassign $item flop clock_kind clock_name
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # Names are compared as strings: string match would read the brackets of a lane's index as a character class,
    # which left the lanes' gate copies out and put their new flops on the first gate (ECO A's first layout).
    if {$clock_kind eq "gate" && ($name eq $clock_name || [string first ${clock_name}_clone $name] == 0)} {
      lappend leaves [$inst findITerm GCLK]
    } elseif {$clock_kind eq "port" && [string first ${clock_name}_leaf_driver $name] == 0} {
      lappend leaves [$inst findITerm Y]
    }
  }
  if {![llength $leaves]} {
    error "no leaf of $clock_kind $clock_name for [$flop getName]"
  }
  set best [lindex [lsort -integer -index 1 [lmap leaf $leaves {list $leaf [distance [$leaf getInst] $flop]}]] 0]
  set leaf_net [[lindex $best 0] getNet]
  [$flop findITerm CLK] connect $leaf_net
  touch $leaf_net
  # The flop then moves to its leaf driver, among the registers that the leaf already clocks, so that its clock
  # wire is as short as theirs and its scan neighbour is one of them. Its data nets are the patch's and get
  # repair below. In a scratch run on the tree database the new next_cmd bits of the lanes stayed 88 to 185 um
  # from their leaves at the centre of their data neighbours.
  set leaf_driver [[lindex $best 0] getInst]
  $flop setLocation {*}[$leaf_driver getLocation]
  puts [format "ECO clock %s on %s at %.1f um, moved to its leaf driver %s" [$flop getName] [$leaf_net getName] \
    [microns [lindex $best 1]] [$leaf_driver getName]]
}

# SCAN CHAINS
# A new flop goes into the chain of the nearest flop of its clock, preferably one on its own leaf, straight
# after that flop. It takes over the scan input of the flop or scan output buffer that followed, so that any
# buffer between the two stays in place.
set handle [open $::env(ECO_BASE_CHAINS)]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
set chain_header [lindex $chain_lines 0]
set chains [dict create]
foreach line [lrange $chain_lines 1 end] {
  lassign [split $line " "] index clock position name
  dict lappend chains $index [list $clock $name]
}

proc chain_flop {name} {
  return [find_inst [string map {[ \\[ ] \\]} $name]]
}

foreach item $new_flops {
  set flop [lindex $item 0]
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  set leaf [[$flop findITerm CLK] getNet]
  set best {}
  dict for {index members} $chains {
    set position 0
    foreach member $members {
      lassign $member member_clock name
      if {$member_clock eq $clock} {
        set other [chain_flop $name]
        set rank [list [expr {[[$other findITerm CLK] getNet] ne $leaf}] [distance $other $flop]]
        if {![llength $best] || [lindex $rank 0] < [lindex $best 0 0]
            || ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
          set best [list $rank $index $position $other]
        }
      }
      incr position
    }
  }
  if {![llength $best]} {
    error "no chain on clock '$clock' for [$flop getName]"
  }
  lassign $best rank index position previous
  set members [dict get $chains $index]
  if {$position + 1 < [llength $members]} {
    set follower [[chain_flop [lindex $members [expr {$position + 1}] 1]] findITerm SI]
  } else {
    set follower [[find_inst scan_out_buffer_$index] findITerm A]
  }
  set scan_net [$follower getNet]
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  $follower disconnect
  $follower connect [[$flop findITerm QN] getNet]
  touch $scan_net
  touch [[$flop findITerm QN] getNet]
  dict set chains $index [linsert $members [expr {$position + 1}] [list $clock [string map {\\ {}} [$flop getName]]]]
  puts [format "ECO chain %s joins chain %d after position %d (%s, %.1f um, %s leaf)" [$flop getName] $index \
    $position [$previous getName] [microns [lindex $rank 1]] [expr {[lindex $rank 0] ? "another" : "its own"}]]
  # The cell that now takes its scan input from the new flop: a register whose logic changes in scan mode only,
  # which the revision's [frozen] except list names.
  puts "ECO chain_follower [[$follower getInst] getName] after [$flop getName]"
}

set output [open $results_dir/scan_chains_leaf.txt.tmp w]
puts $output $chain_header
dict for {index members} $chains {
  set position 0
  foreach member $members {
    puts $output "$index [lindex $member 0] $position [lindex $member 1]"
    incr position
  }
}
close $output
file rename -force $results_dir/scan_chains_leaf.txt.tmp $results_dir/scan_chains_leaf.txt

# REPAIR OF THE PATCH
# Every other net, and every cell off the patch's nets, is held by dont_touch, so that repair buffers only the nets
# that the patch changed and sizes only the cells on them. It leaves whatever the base still misses to the base's
# own stages. A base cell on a patch net stays free, because buffering in front of a held load stops repair
# (RSZ-3006 at a new flop's scan output). Hold repair can still stop where a path of the patch ends at a held
# cell (RSZ-3009), so its error is printed and the hold of the patch is reported below.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $placement_before [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set on_patch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      set on_patch 1
    }
  }
  if {!$on_patch} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
read_port_budgets
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilisation
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
      -max_utilization $repair_utilisation} message]} {
  puts "ECO hold_repair_stopped $message"
}
foreach object $held {
  $object setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $placement_before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend repair_cells $inst
  }
}
puts "ECO repair_cells [llength $repair_cells]"

# LEGALISATION
# Every cell of the base is locked, so only the new cells move.
set new_cells [concat $new_cells $repair_cells]
set initial_places [dict create]
foreach inst $new_cells {
  dict set initial_places [$inst getName] [$inst getLocation]
}
set locked [lock_unchanged $placement_before]
detailed_placement -max_displacement $legalise_displacement
unlock $locked
check_placement -verbose

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    continue
  }
  lassign [dict get $placement_before $name] x y master
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO base_cells_resized $resized"
set displacement 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $initial_places [$inst getName]] initial_x initial_y
  set displacement [expr {max($displacement, abs($x - $initial_x) + abs($y - $initial_y))}]
}
puts [format "ECO base_cells_moved %d new_cells_displacement_max_um %.1f" $moved [microns $displacement]]

# ROUTING OF THE CHANGED NETS
foreach net [changed_nets $placement_before] {
  touch $net
}
set changed {}
foreach net [dict values $touched] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend changed $net
  }
}
puts "ECO nets_changed [llength $changed]"
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$guided && !$routed} {
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/congestion_eco.rpt
}
if {$routed} {
  # A router that keeps the other nets' wires stopped on pins without an access point (DRT-1231) at untouched
  # cells in the base's ECO runs F5 and F7, so every signal wire goes, as in the base's ECO stage. Cells, pins, the
  # clock tree with its wires and the supply mesh stay where they are. The block is then global-routed from scratch, as in
  # the base's route stage. ECO A's first layout took the incremental global route instead: it finished with
  # congestion by the command ingress at the north edge, where the patch put most of its cells, and sent new nets
  # round long detours (eco_a_net_393's guide ran 140 um south and back on M5 for loads 14 um apart), which the
  # router followed, so that clk missed setup by 554.4 ps on 195 endpoints.
  set fixed_clock_nets [fix_clock_wires]
  set kept [dict create]
  foreach net $fixed_clock_nets {
    dict set kept [$net getName] 1
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO nets_rerouted [expr {$rerouted + [llength $changed]}] of which changed [llength $changed]"
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports_dir/congestion_eco.rpt \
    -allow_congestion

  # TIMING ON THE GLOBAL ROUTE
  # Detailed routing starts only when clk setup on the global route's parasitics is within the floor: the base
  # read +33.2 ps there in run F11 and +14.7 ps once extracted.
  estimate_parasitics -global_routing
  read_port_budgets
  report_setup_by_clock
  report_hold_by_clock
  set worst [get_property [lindex [find_timing_paths -path_group clk -group_path_count 1] 0] slack]
  puts [format "ECO global_route clk_setup_ps %.1f floor_ps %.1f" $worst $eco_route_setup_floor]
  if {$worst < $eco_route_setup_floor} {
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
    error [format "clk setup %.1f ps on the global route, under the floor of %.1f ps: detailed routing not started" \
      $worst $eco_route_setup_floor]
  }
  detailed_route -output_drc $reports_dir/route_eco_drc.rpt -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 1 -verbose 1
  free_clock_wires $fixed_clock_nets
  save_stage 12_eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/12_eco.spef
  foreach corner $timing_corners {
    read_spef -corner $corner $results_dir/12_eco.spef
  }
} elseif {$guided} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING AFTER THE ECO
read_port_budgets
report_setup_by_clock
report_hold_by_clock
report_vt_share
foreach item $new_flops {
  set pin [get_pins -quiet [[lindex $item 0] getName]/D]
  if {![llength $pin]} {
    error "no timing pin D of [[lindex $item 0] getName]"
  }
  report_checks -path_delay max -to $pin -format end
  report_checks -path_delay min -to $pin -corner fast -format end
}

if {!$routed} {
  save_stage 12_eco.odb
}
