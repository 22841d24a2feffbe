# PORT REGISTER CLOCKS
# Registers that take an input port's data or drive an output port, with their clock's pin.
proc port_register_clock_pins {clock} {
  set skip {clk dma_clk hclk rst_n hresetn scan_en scan_mode}
  set found [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skip} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && $clock in [lmap item [get_property $pin clocks] {get_property $item name}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A late port register's leaf loses the balance buffer nearest to it, once a round. Its input net is then
# rewired and must be routed again, so it goes on ::eco_rewired_nets.
proc advance_late_port_registers {clock window margin rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_clock_arrival $clock slow]
    set leaves [dict create]
    set worst 0.0
    foreach pin [port_register_clock_pins $clock] {
      set late [expr {[get_property $pin arrival_max_rise] - $mean}]
      set worst [expr {max($worst, $late)}]
      if {$late > $window - $margin} {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "NULL"} {
          dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    puts [format "CLOCK port_registers %s round %d mean %.1f latest %.1f late_leaves %d" $clock $round $mean \
      $worst [dict size $leaves]]
    if {![dict size $leaves]} {
      return
    }
    dict for {name leaf} $leaves {
      set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      set driver [net_driver [$input getNet]]
      set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$buffer eq "NULL" || ![string match clock_balance_* [$buffer getName]]} {
        puts "CLOCK port_registers leaf $name has no balance buffer to remove"
        continue
      }
      set upstream [[$buffer findITerm A] getNet]
      set downstream [[$buffer findITerm Y] getNet]
      foreach load [$downstream getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $upstream
        }
      }
      puts "CLOCK port_registers leaf $name removed [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $downstream
      lappend ::eco_rewired_nets $upstream
    }
  }
}

# RESET INPUT IN SHIFT
# In the shift mode rst_n reaches the reset synchroniser's first stage with a zero minimum budget, where the
# functional mode has no hold check on it, so hold repair never sees the pin. Run F4 missed hold there by 45 ps
# at SS and 32 ps at FF. Two RVT buffers ahead of the pin add about 50 ps at FF.
proc delay_reset_input {pin_name master count} {
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -load_pins [list $pin_name] -buffer_cell $master -buffer_name reset_delay_$index \
      -net_name reset_delay_net_$index
  }
}

# NEIGHBOURS OF CHANGED CELLS
# A net that keeps its wires but has a pin beside a new, moved or resized cell can be left without an access point,
# and the router then stops (DRT-1231, on a scan enable pin in this stage's first run). Every net on a cell within
# dx and dy of a changed cell is routed again.
proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

proc neighbour_nets {changed dx dy} {
  set bin 2000
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set y1 [expr {[$box yMax] + $dy}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
            continue
          }
          if {[[$other getMaster] isBlock]} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}
