set timing_corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
source [file join [file dirname [info script]] vt_procs.tcl]
source [file join [file dirname [info script]] slew_procs.tcl]
source [file join [file dirname [info script]] slew_hold_procs.tcl]
set slew_from [expr {[info exists ::env(SLEW_FROM)] ? $::env(SLEW_FROM) : "12_eco.odb"}]
set slew_spef [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "12_eco_rc.spef"}]
open_stage $slew_from
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/$slew_spef
}
read_port_budgets
report_setup_by_clock
report_hold_by_clock

# SLEW BY THRESHOLD VOLTAGE
# Run F9 ended with 14 pins over the 320 ps limit at SS (worst 371 ps) and 4 at FF (320.7 ps). They sit on long
# nets between the lanes and the shared units, driven by small gates (AND2x2, BUFx2, INVx1, AO22x1) whose output
# slew alone was 250 to 335 ps on the extracted wires, and on the scan enable net of the command pin registers. A
# probe on F9's sign-off parasitics (SS and FF, one corner a session) swapped the drivers of the nets over 272 ps to
# SLVT: 3 pins stayed over at SS (332 to 338 ps, BUFx2 drivers already at SLVT, 240 to 257 ps at their outputs)
# and none at FF. A swap between flavours keeps the cell's outline and pins (vt_procs.tcl), so no wire moves.
#
# Round 1 swaps the driver of each net with a pin over 90% of the limit, round 2 the drivers of the inputs of
# each driver whose net is still over the limit, since a sharper input shortens the output edge too. Registers and
# clock-net cells are left alone: a register's flavour changes its setup, hold and clock-to-output, and a clock
# cell's changes the tree's balance. A faster cell shortens the hold paths through it, so a swap is undone where
# the worst hold path through the cell at the fast corner ends below both its slack before and the ECO hold margin.
# The case analysis on scan_mode is lifted while the nets are picked, so that the test enables are judged in both
# modes.
proc slew_swap_candidate {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(ICG|DFF|SDF|ASYNC|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[vt_of [$master getName]] ne "SL"}]
}

proc swap_for_slew {insts round} {
  global eco_hold_margin
  set kept 0
  set undone 0
  foreach inst $insts {
    if {![slew_swap_candidate $inst]} {
      continue
    }
    set before [hold_through $inst]
    set swapped [swap_cells [list $inst] SL]
    if {![llength $swapped]} {
      continue
    }
    set after [hold_through $inst]
    if {$after < $before && $after < $eco_hold_margin} {
      undo_swaps $swapped
      incr undone
      puts [format "SLEW undone %s hold_ps %.1f to %.1f" [$inst getName] $before $after]
    } else {
      incr kept
    }
  }
  puts "SLEW round $round swaps $kept undone $undone"
  return $kept
}

set hold_before [worst_slack min fast]
set slvt_before [vt_share SL]
unset_case_analysis [get_ports scan_mode]
set drivers [dict create]
foreach net [slew_nets_over [expr {0.9 * 320}] 320] {
  set inst [net_driver_inst $net]
  if {$inst ne "NULL"} {
    dict set drivers [$inst getName] $inst
  }
}
set swaps [swap_for_slew [dict values $drivers] 1]
set inputs [dict create]
foreach net [slew_nets_over 320 320] {
  set inst [net_driver_inst $net]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set in_net [$iterm getNet]
    if {[$iterm isInputSignal] && $in_net ne "NULL"} {
      set up [net_driver_inst $in_net]
      if {$up ne "NULL"} {
        dict set inputs [$up getName] $up
      }
    }
  }
}
incr swaps [swap_for_slew [dict values $inputs] 2]
slew_nets_over 320 320
read_port_budgets
puts [format "SLEW swaps %d hold_worst_ps %.1f to %.1f slvt_pct %.1f to %.1f" $swaps $hold_before \
  [worst_slack min fast] $slvt_before [vt_share SL]]
report_setup_by_clock
report_hold_by_clock
report_check_types -max_slew -max_capacitance -violators
report_vt_share

save_stage 12_slew_vt.odb
