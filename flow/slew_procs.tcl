# Slew repair on extracted wires, for the ECO stage.
#
# repair_design sizes its buffer trees on estimated wires. On run F8's routes the extracted slew at the test enables
# of the clock gates' copies was 411 to 425 ps at the slow corner, where the placement estimate gave 137 to 149 ps
# for the same nets: the routed scan-mode net of 60 test enables had 12.1 kohm of wire resistance in the
# extraction, about 1.7 times what the estimate's resistance per micron gives for its 38 fF of wire. Those nets read
# clean to the repair and stayed over the limit. These procedures pick the nets from the extracted slews and repair
# only them, on an estimate whose signal-wire resistance is raised to cover the difference.

# Nets with a pin over limit_ps of slew on the present parasitics, found by the timer's own limit check run against
# the lower bound. Afterwards the design-wide bound goes back to restore_ps, the Liberty default of every
# standard-cell library here.
proc slew_nets_over {limit_ps restore_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $restore_ps [current_design]
  set block [ord::get_db_block]
  set nets [dict create]
  set pins 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "slew_nets_over: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      error "slew_nets_over: pin $name has no net"
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "slew_nets_over: no database net [get_full_name $net]"
    }
    dict set nets [$db_net getName] $db_net
  }
  puts "SLEW pins_over_ps $limit_ps pins $pins nets [dict size $nets]"
  return [dict values $nets]
}

# Repairs slew on the given nets only: every other net and every cell that touches none of them is held by
# dont_touch. The estimate's signal resistance per micron, the platform's 32.3 ohm/um (its setRC.tcl), is scaled by
# resistance_scale for the repair. Returns the number of cells added.
proc repair_slew_nets {nets resistance_scale slew_margin_pct} {
  set block [ord::get_db_block]
  set free_nets [dict create]
  foreach net $nets {
    dict set free_nets [$net getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set on_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
        set on_net 1
        break
      }
    }
    if {!$on_net} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set cells_before [llength [$block getInsts]]
  set_wire_rc -signal -resistance [expr {3.23151E-02 * $resistance_scale}] -capacitance 1.73323E-01
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin_pct
  foreach object $held {
    $object setDoNotTouch 0
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts "SLEW repaired_nets [llength $nets] resistance_scale $resistance_scale cells_added $added"
  return $added
}
