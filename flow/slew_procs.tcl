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

# CONSTANT NETS
# The lanes are kept as modules in synthesis, so a constant that a lane sends to the shared units leaves the lane
# through a tie cell and crosses the die on a wire. Run F10 left three pins over the 320 ps slew limit at SS (332
# to 338 ps), each on such a net: a BUFx2 in lane 0, behind a TIELO, driving bits 2 and 3 of lane 0's fetch
# request tag (the lane number, 0 there) and bit 7 of the sticky events, which no lane drives. These nets never
# switch, and a tie cell has no timing arc, so no driver swap or buffer mends them. Each load of a constant net
# that lies farther than min_distance_um from the net's driver gets a tie cell of its own at the load. The nets
# that lost loads go by name on ::tie_emptied_nets, for remove_unloaded_chain once the incremental global route has ended
# (a net destroyed inside it would leave the router a dirty net that no longer exists). Returns the number of load
# pins moved to a local tie.

# The constant on a net (0 or 1) if its driver is a tie cell or a chain of buffers and inverters from one, else "".
proc net_constant {net} {
  set invert 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIEHI* $master]} {
      return [expr {$invert ? 0 : 1}]
    }
    if {[string match TIELO* $master]} {
      return [expr {$invert ? 1 : 0}]
    }
    if {[string match INV* $master]} {
      set invert [expr {!$invert}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The tie cell at the head of a constant net's driver chain.
proc net_tie_master {net} {
  while {1} {
    set inst [[net_driver $net] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return [$inst getMaster]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Removes the driver of a net that has lost its last load, and so on up a chain of buffers, inverters and ties.
proc remove_unloaded_chain {net} {
  set removed 0
  while {$net ne "NULL" && ![$net isSpecial] && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads || $driver eq "NULL"} {
      return $removed
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
      return $removed
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    puts "TIE removed [$inst getName] $master"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

proc local_ties {min_distance_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $min_distance_um]
  set moved 0
  set emptied {}
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set value [net_constant $net]
    if {$value eq ""} {
      continue
    }
    set driver [net_driver $net]
    lassign [[$driver getInst] getLocation] dx dy
    set tie_master [net_tie_master $net]
    set tie_pin [expr {$value ? "H" : "L"}]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[regexp {^(BUF|HB|INV)} [[$load_inst getMaster] getName]]} {
        continue
      }
      lassign [$load_inst getLocation] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance <= $limit} {
        continue
      }
      set master [[ord::get_db] findMaster [regsub {^TIE(HI|LO)} [$tie_master getName] "TIE[expr {$value ? {HI} : {LO}}]"]]
      if {$master eq "NULL"} {
        error "local_ties: no tie master for value $value beside [$tie_master getName]"
      }
      set tie [odb::dbInst_create $block $master local_tie_[incr index]]
      set tie_net [odb::dbNet_create $block local_tie_net_$index]
      set output [$tie findITerm $tie_pin]
      if {$output eq "NULL"} {
        error "local_ties: [$master getName] has no pin $tie_pin"
      }
      $output connect $tie_net
      $load disconnect
      $load connect $tie_net
      $tie setLocation $lx $ly
      $tie setPlacementStatus PLACED
      incr moved
      puts [format "TIE %s/%s net %s value %d distance %.1f um" [$load_inst getName] [[$load getMTerm] getName] \
        [$net getName] $value [ord::dbu_to_microns $distance]]
      lappend emptied [$net getName]
    }
  }
  set ::tie_emptied_nets [lsort -unique $emptied]
  puts "TIE local_ties min_distance_um $min_distance_um loads_moved $moved"
  return $moved
}
