set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
source [file join [file dirname [info script]] slew_procs.tcl]
source [file join [file dirname [info script]] slew_hold_procs.tcl]
set size_from [expr {[info exists ::env(SIZE_FROM)] ? $::env(SIZE_FROM) : "12_slew_vt.odb"}]
set size_spef [expr {[info exists ::env(SIZE_SPEF)] ? $::env(SIZE_SPEF) : "12_eco_rc.spef"}]
open_stage $size_from
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir
# The slew stage changes flavours only, so the ECO stage's extraction stands for its wires.
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/$size_spef
}
read_port_budgets
report_setup_by_clock
report_hold_by_clock

# SLEW BY DRIVE STRENGTH
# Run F11's slew stage left 3 pins over the 320 ps limit at SS (326 ps), all on one net: a BUFx2, already SLVT,
# that drives 44 fF (38 fF of it wire) to seven loads in two groups 70 um apart, with 247 ps at its own output.
# No flavour swap is left for such a driver. A driver of the same function and flavour with at least twice the
# drive is wider, so this stage resizes the drivers of the nets with a pin over 95% of the limit, legalises the
# resized cells alone, and routes their nets again. The case analysis on scan_mode is lifted while the nets are
# picked. A resize is undone where the worst hold path through the cell at the fast corner ends below both its
# slack before and the ECO hold margin.
proc stronger_master {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive fast vt]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$candidate getName] -> c_base c_drive c_fast c_vt]} {
        continue
      }
      if {$c_base ne $base || $c_vt ne $vt || $c_drive < 2 * $drive} {
        continue
      }
      set dont_use 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$candidate getName]]} {
          set dont_use 1
        }
      }
      if {$dont_use || [llength [get_lib_cells -quiet */[$candidate getName]]] == 0} {
        continue
      }
      set pins_match 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$candidate findMTerm [$mterm getName]] eq "NULL"} {
          set pins_match 0
        }
      }
      if {$pins_match && ($best eq "NULL" || $c_drive < $best_drive)} {
        set best $candidate
        set best_drive $c_drive
      }
    }
  }
  return $best
}

proc size_candidate {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(ICG|DFF|SDF|ASYNC|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set placement_before [placement_snapshot]
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

unset_case_analysis [get_ports scan_mode]
set drivers [dict create]
foreach net [slew_nets_over [expr {0.95 * 320}] 320] {
  set inst [net_driver_inst $net]
  if {$inst ne "NULL" && [size_candidate $inst]} {
    dict set drivers [$inst getName] $inst
  }
}
set resized 0
set undone 0
set undone_names {}
dict for {name inst} $drivers {
  set old [$inst getMaster]
  set new [stronger_master $old]
  if {$new eq "NULL"} {
    puts "SIZE $name [$old getName] has no stronger master"
    continue
  }
  set before [hold_through $inst]
  $inst swapMaster $new
  set after [hold_through $inst]
  if {$after < $before && $after < $eco_hold_margin} {
    $inst swapMaster $old
    incr undone
    lappend undone_names $name
    puts [format "SIZE undone %s %s hold_ps %.1f to %.1f" $name [$new getName] $before $after]
  } else {
    incr resized
    puts [format "SIZE %s %s to %s hold_ps %.1f to %.1f" $name [$old getName] [$new getName] $before $after]
  }
}
puts "SIZE drivers [dict size $drivers] resized $resized undone $undone"

# LOAD SPLIT
# A driver that has no stronger master, or whose resize the hold guard undid, keeps its near loads, and a buffer
# placed at the centre of its far half drives the rest. The release run of 1475bb5 left 17 pins over the limit at SS
# (345 ps) on one such net: wire13212, a BUFx16f that drives the test enables of 64 clock gates of the block
# router and the fetch arbiter, spread over 35 by 40 um, whose far gates (x below 222 um or y below 14 um) took the
# slow edges. That net is constant in both sign-off modes; on a timed net the split is made only where the worst
# path through the driver keeps split_setup_floor at SS, since the buffer adds a stage for the far loads.
set split_setup_floor 40.0
proc setup_through {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc split_loads {inst} {
  global split_setup_floor
  set name [$inst getName]
  set setup [setup_through $inst]
  if {$setup < $split_setup_floor} {
    puts [format "SPLIT %s setup %.1f ps is under the floor, no buffer" $name $setup]
    return 0
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    puts "SPLIT $name [[$inst getMaster] getName] has no flavour, no buffer"
    return 0
  }
  set master BUFx12f_ASAP7_75t_$vt
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "split_loads: no library cell $master"
  }
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  lassign [$out getAvgXY] found x0 y0
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y \
      [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  if {[llength $loads] < 2} {
    puts "SPLIT $name has [llength $loads] load, no buffer"
    return 0
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load distance x y load_inst mterm
    set pin [get_pins -quiet [$load_inst getName]/$mterm]
    if {![llength $pin]} {
      error "split_loads: no timing pin [$load_inst getName]/$mterm"
    }
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $far]
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name slew_split -net_name slew_split_net
  puts [format "SPLIT %s %d of %d loads to a %s at (%.1f, %.1f) um, setup %.1f ps" $name $count [llength $loads] \
    $master [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]] $setup]
  return 1
}

# The setup floor is judged with scan_mode held low again, as in the functional mode, so that a net that is constant
# there (the clock gates' test enables) has no path; the case stays lifted for the slew counts.
set_case_analysis 0 [get_ports scan_mode]
set split 0
dict for {name inst} $drivers {
  if {[stronger_master [$inst getMaster]] eq "NULL" || [lsearch -exact $undone_names $name] >= 0} {
    incr split [split_loads $inst]
  }
}
unset_case_analysis [get_ports scan_mode]
puts "SPLIT buffers $split"
slew_nets_over 320 320
read_port_budgets
report_setup_by_clock
report_hold_by_clock

if {$resized || $split} {
  # LEGALISATION
  # Only the resized and new cells may move, so that every other net keeps its wires.
  set locked [lock_unchanged $placement_before]
  detailed_placement
  unlock $locked
  check_placement -verbose
  set changed [changed_nets $placement_before]
  puts "SIZE nets_changed [llength $changed]"
  global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports_dir/congestion_size.rpt

  # ROUTING
  # Only the changed nets lose their wires. Runs F5 and F7 routed their changed nets so and stopped on DRT-1231, a
  # pin without an access point on an untouched cell, whose nets then lose their wires too, at most three times
  # (as in the ECO stage's mode "changed"). If the route still stops, every wire goes and the block is routed
  # again from the guides, as the ECO stage does in its mode "full" (run F11: no violation after 12 passes).
  foreach net $changed {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set stage_log [file join [file dirname $results_dir] logs 12_slew_size.log]
  set attempts 0
  set iterations 10
  while {[catch {detailed_route -output_drc $reports_dir/route_size_drc.rpt -droute_end_iter $iterations \
      -drc_report_iter_step 1 -verbose 1} message]} {
    set handle [open $stage_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error "detailed route: $message"
    }
    incr attempts
    if {$attempts > 4} {
      error "detailed route: $message, after the full reroute"
    }
    if {$attempts == 4} {
      puts "SIZE access_retry $attempts full reroute"
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set iterations $route_end_iteration
      continue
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
    puts "SIZE access_retry $attempts pin $pin nets_freed $freed"
  }
} else {
  global_route -end_incremental
}
report_design_area

save_stage 12_slew_size.odb
