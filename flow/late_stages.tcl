source [file join [file dirname [info script]] late_settings.tcl]

# PORT BUDGETS
# The SDC sets each port's budget from the registers' mean clock arrival as timed when it is read. Read with the
# database, before any wire is estimated, that mean fell about 100 ps short of the routed one, and hold repair
# then chased input-port misses that sign-off does not see (run F3: 560 of them on the first global route). It
# is read again after each new set of parasitics.
proc read_port_budgets {} {
  global project_dir
  read_sdc $project_dir/constraints/func.sdc
}

# CLOCK LEAVES
# Nets of a clock's ungated tree, found from its root through buffers and inverters. Gated branches are left
# out, because a macro on the free-running clock must not join one.
proc ungated_tree_nets {root} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root]]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A macro's clock pin gets a buffer of its own beside the pin, driven from the input net of the nearest leaf
# buffer of the tree. The leaf balance then sets its arrival ahead of the registers'.
proc attach_to_nearest_leaf {iterm root buffer_master} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  foreach net [ungated_tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer of $root for [[$iterm getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  set macro [$iterm getInst]
  set name [string map {/ _ . _ \\ {} [ _ ] _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set macro_box [$macro getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * [dbu 4.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "CLOCK %s joins %s through %s at %.1f um" [$macro getName] [$parent getName] [$buffer getName] \
    [microns $best_distance]]
}

# CLOCK FIGURES
# report_clock_skew -clocks fails in this OpenSTA release (it reads an unset list), so every clock is reported.
proc report_clock_figures {} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_min_period
}

# HOLD FIGURES
proc report_hold_by_clock {} {
  foreach clock {clk dma_clk hclk} {
    set paths [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
    if {![llength $paths]} {
      puts "TIMING $clock hold no paths"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1000000 -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    puts [format "TIMING %-7s hold worst_slack_ps %.1f tns_ps %.1f violating_endpoints %d" $clock $worst $total $count]
  }
}

# CLOCK GATES AT THE LEAVES
# A gate's registers are split by repeated halving along the longer side of their spread until each part has at
# most max_sinks within max_span (half the perimeter of its box), and each part gets its own copy of the gate at
# its centre. The gate then drives its registers directly, as a leaf buffer does. A halving at the widest gap,
# where there is one, keeps the parts of two distant groups apart.
proc split_by_location {iterms max_sinks max_span} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $max_sinks && $width + $height <= [dbu $max_span]} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set widest_gap 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest_gap} {
      set widest_gap $gap
      set widest $index
    }
  }
  if {$widest_gap > [dbu $max_span]} {
    set half $widest
  }
  set sorted [lmap point $sorted {lindex $point 0}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_by_location [lrange $sorted $half end] $max_sinks $max_span]]
}

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc clone_clock_gates {max_sinks max_span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set clones 0
  foreach gate [instances_of_master ICG*] {
    $gate swapMaster $master
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set parts [split_by_location $sinks $max_sinks $max_span]
    place_at_centre $gate [lindex $parts 0]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set name [$gate getName]_clone$index
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $clone_net
      }
      place_at_centre $clone $part
      incr clones
    }
  }
  puts "CLOCK gate_clones $clones"
}

# Registers on a clock's own net get a leaf driver a group, in the same way as the gates' copies, so that every
# register hangs from one cell of the leaf level.
proc add_leaf_drivers {clock_nets max_sinks max_span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers 0
  foreach net_name $clock_nets {
    set net [$block findNet $net_name]
    set sinks {}
    foreach iterm [$net getITerms] {
      set sink_master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ASYNC_DFF)} [$sink_master getName]]} {
        lappend sinks $iterm
      }
    }
    set index 0
    foreach part [split_by_location $sinks $max_sinks $max_span] {
      incr index
      set driver [odb::dbInst_create $block $master ${net_name}_leaf_driver$index]
      set leaf [odb::dbNet_create $block ${net_name}_leaf$index]
      $leaf setSigType CLOCK
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $leaf
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $leaf
      }
      place_at_centre $driver $part
      incr drivers
    }
  }
  puts "CLOCK leaf_drivers $drivers"
}

# The registers leave the leaf drivers' and gates' nets while the tree is built, so that the builder takes each
# leaf driver as one sink and builds nothing below it.
proc detach_leaf_sinks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] && ![string match *_leaf_driver* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "CLOCK leaf_sinks_detached [llength $detached]"
  return $detached
}

proc attach_sinks {detached} {
  foreach item $detached {
    lassign $item iterm net
    $iterm connect $net
  }
}

# ECO BOOKKEEPING
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

proc lock_unchanged {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 2] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a cell that is new, moved or resized since the snapshot.
proc changed_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# LEAF BALANCE
# The tree reaches the leaf drivers of one clock up to 120 ps apart at SS. Each early leaf driver gets buffers
# ahead of its input until its registers come within a step of the clock's latest leaf. Balanced to the 95th
# percentile, the latest leaves stood 85 ps after their neighbours at FF, and scan inputs between them missed hold.
proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *_leaf_driver* [$inst getName]]
        || [string match *_macro_clock_buffer [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc leaf_arrival {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set total 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc leaf_clock {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
  return [get_property [lindex $clocks 0] name]
}

proc balance_leaves {buffer_master step rounds memory_advance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach inst [leaf_drivers] {
      dict lappend arrivals [leaf_clock $inst] [list $inst [leaf_arrival $inst]]
    }
    set inserted 0
    dict for {clock leaves} $arrivals {
      set sorted [lsort -real -index 1 $leaves]
      set target 0.0
      foreach leaf $sorted {
        if {![string match *_macro_clock_buffer [[lindex $leaf 0] getName]]} {
          set target [expr {max($target, [lindex $leaf 1])}]
        }
      }
      puts [format "CLOCK balance %s round %d leaves %d earliest %.1f target %.1f latest %.1f" $clock $round \
        [llength $sorted] [lindex $sorted 0 1] $target [lindex $sorted end 1]]
      foreach leaf $sorted {
        lassign $leaf inst arrival
        set goal [expr {[string match *_macro_clock_buffer [$inst getName]] ? $target - $memory_advance : $target}]
        set count [expr {int(($goal - $arrival) / $step)}]
        if {$count < 1} {
          continue
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set parent [$input getNet]
          incr added
          set buffer [odb::dbInst_create $block $master clock_balance_$added]
          set net [odb::dbNet_create $block clock_balance_net_$added]
          $net setSigType CLOCK
          [$buffer findITerm A] connect $parent
          [$buffer findITerm Y] connect $net
          $input disconnect
          $input connect $net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set input [$buffer findITerm A]
          incr inserted
        }
      }
    }
    if {!$inserted} {
      break
    }
  }
  puts "CLOCK balance_buffers $added"
}

# CHANNEL DENSITY
# Standard-cell area in each gap between the macro columns, over the core's height, and the area of each lane's
# cells and of the shared cells wherever they stand.
proc report_channel_density {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [list [$core xMin] [$core xMax]]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set columns [lsort -integer -index 0 $columns]
  set gaps {}
  set x [$core xMin]
  foreach column $columns {
    lassign $column x1 x2
    if {$x1 > $x} {
      lappend gaps [list $x $x1]
    }
    set x [expr {max($x, $x2)}]
  }
  lappend gaps [list $x [$core xMax]]
  set gap_area [lrepeat [llength $gaps] 0.0]
  set group_area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set group shared
    regexp {^gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> group
    if {![dict exists $group_area $group]} {
      dict set group_area $group 0.0
    }
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set index 0
    foreach gap $gaps {
      lassign $gap x1 x2
      if {$centre >= $x1 && $centre < $x2} {
        lset gap_area $index [expr {[lindex $gap_area $index] + $area}]
        break
      }
      incr index
    }
  }
  set height [microns [expr {[$core yMax] - [$core yMin]}]]
  foreach gap $gaps area $gap_area {
    lassign $gap x1 x2
    set width [microns [expr {$x2 - $x1}]]
    puts [format "CHANNEL x %.1f to %.1f cells %.0f um2 density_full_height_pct %.1f" [microns $x1] [microns $x2] \
      $area [expr {100.0 * $area / ($width * $height)}]]
  }
  dict for {group area} $group_area {
    puts [format "CHANNEL group %s cells %.0f um2" $group $area]
  }
}

# HOLD CLASSES
# Hold misses within the margin at the fast corner, by endpoint: memory inputs, scan inputs, paths from input
# ports and paths between registers.
proc report_hold_classes {margin} {
  set classes [dict create memory 0 scan_in 0 input_port 0 register 0 other 0]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set start [get_property $path startpoint]
    set pin_name [get_full_name $pin]
    if {[string match *u_macro/* $pin_name]} {
      set class memory
    } elseif {[string match */SI $pin_name]} {
      set class scan_in
    } elseif {[llength [get_ports -quiet [get_full_name $start]]]} {
      set class input_port
    } elseif {[string match */D $pin_name]} {
      set class register
    } else {
      set class other
    }
    dict incr classes $class
    if {![dict exists $worst $class]} {
      dict set worst $class $pin
    }
  }
  puts "TIMING hold_classes margin_ps $margin $classes"
  dict for {class pin} $worst {
    report_checks -path_delay min -corner fast -to $pin -format full_clock_expanded
  }
}

# SCAN CHAINS BY LEAF
# Each chain keeps its flops, but the flops of one leaf now follow each other, in the order in which the chain
# first reaches the leaf, so that most scan inputs come from a flop on the same leaf. Ordered by location alone,
# 4,456 scan inputs missed the hold margin after the tree.
proc chain_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# The next flop of a chain, on the net or behind the buffers that repair put on it.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc restitch_by_leaf {chain_file leaf_file} {
  set block [ord::get_db_block]
  set lines [split [string trim [read [set handle [open $chain_file]]]] \n]
  close $handle
  set clocks [dict create]
  foreach line [lrange $lines 1 end] {
    dict set clocks [lindex $line 0] [lindex $line 1]
  }

  # Chains as the database holds them, from each scan input's buffer to the scan output's.
  set chains [dict create]
  dict for {index clock} $clocks {
    set buffer [$block findInst scan_in_buffer_$index]
    set net [[$buffer findITerm Y] getNet]
    set flops {}
    while {[set flop [scan_load $net]] ne "NULL"} {
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set expected [llength [lsearch -all -index 0 [lrange $lines 1 end] $index]]
    if {[llength $flops] != $expected} {
      error "chain $index holds [llength $flops] flops in the database and $expected in $chain_file"
    }
    dict set chains $index $flops
  }
  set output [open $leaf_file.tmp w]
  puts $output [lindex $lines 0]
  set hops 0
  dict for {index flops} $chains {
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [chain_leaf $flop] $flop
    }
    set order [concat {*}[dict values $groups]]
    if {[first_stage [lindex $order end]]} {
      for {set other [expr {[llength $order] - 2}]} {$other >= 0 && [first_stage [lindex $order $other]]} {incr other -1} {}
      set last [lindex $order end]
      lset order end [lindex $order $other]
      lset order $other $last
    }
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    set out_pin [[$block findInst scan_out_buffer_$index] findITerm A]
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    $out_pin disconnect
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${index}_leaf_$position]
        [$flop findITerm QN] connect $previous
      }
      if {$position && [chain_leaf $flop] ne [chain_leaf [lindex $order [expr {$position - 1}]]]} {
        incr hops
      }
      puts $output "$index [dict get $clocks $index] $position [string map {\\ {}} [$flop getName]]"
      incr position
    }
    $out_pin connect $previous
  }
  close $output
  file rename -force $leaf_file.tmp $leaf_file
  puts "SCAN chains_restitched [dict size $chains] leaf_changes $hops"
}

proc first_stage {inst} {
  return [regexp {_sync.*stage1_q} [$inst getName]]
}
