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

# A late port register's leaf loses the balance buffer nearest to it, once a round. Lateness is measured as
# sign-off measures it, from each register's midpoint latency at SS to their mean. The leaf's input net is then
# rewired and must be routed again, so it goes on ::eco_rewired_nets.
proc advance_late_port_registers {clock window margin rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure $clock] name latencies means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set leaves [dict create]
    set worst 0.0
    set measured 0
    foreach pin [port_register_clock_pins $clock] {
      if {![dict exists $latencies $pin slow]} {
        continue
      }
      incr measured
      set late [expr {[sta::time_sta_ui [dict get $latencies $pin slow]] - $mean}]
      set worst [expr {max($worst, $late)}]
      if {$late > $window - $margin} {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "NULL"} {
          dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    puts [format "CLOCK port_registers %s round %d registers %d mean %.1f latest %.1f late_leaves %d" $clock \
      $round $measured $mean $worst [dict size $leaves]]
    if {!$measured} {
      error "no port register of $clock has a measured latency"
    }
    if {![dict size $leaves]} {
      return
    }
    dict for {leaf_name leaf} $leaves {
      set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      set driver [net_driver [$input getNet]]
      set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$buffer eq "NULL" || ![string match clock_balance_* [$buffer getName]]} {
        puts "CLOCK port_registers leaf $leaf_name has no balance buffer to remove"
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
      puts "CLOCK port_registers leaf $leaf_name removed [$buffer getName]"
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

