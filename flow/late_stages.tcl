source [file join [file dirname [info script]] late_settings.tcl]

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

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A macro's clock pin gets a buffer of its own beside the pin, driven from the net above the register leaf
# whose driver stands nearest. The macro then sees the leaf's latency without loading the leaf, whose flops
# would otherwise be slowed by the long wire and the macro's pin.
proc attach_to_nearest_leaf {iterm root buffer_master} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  foreach net [ungated_tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![drives_registers $net]} {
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
    error "no register leaf of $root for [[$iterm getInst] getName]"
  }
  set parent NULL
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }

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
