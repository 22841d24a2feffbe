set project_dir [file dirname [file dirname [file normalize [info script]]]]
set odb_file $::env(FLOORPLAN_ODB)
set results_dir [file dirname $odb_file]
source $project_dir/flow/settings.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[catch {read_db $odb_file} message]} {
  puts "FAIL database: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILISATION AND FROZEN OUTLINE
# The outline was sized at RTL freeze from that netlist's standard-cell area plus the macros at the target
# utilization, and is fixed since. The die must be the frozen one, and the freeze figures must give the target
# on its core. The current netlist's utilization is printed and not judged, since later RTL changes fill the
# fixed outline further.
set frozen_cell_area 9811.4                 ;# um2 of standard cells in the netlist of RTL freeze
verdict outline_frozen [expr {abs([um [$die dx]] - $frozen_die_width) < 0.001 && abs([um [$die dy]] - $frozen_die_height) < 0.001}] \
  [format "die %.3f x %.3f um for %.3f x %.3f" [um [$die dx]] [um [$die dy]] $frozen_die_width $frozen_die_height]
set macro_area 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set value [expr {($frozen_cell_area + $macro_area) / $core_area}]
verdict utilisation [expr {abs($value - $utilisation) <= 0.005}] \
  [format "%.4f at RTL freeze for %.4f (cells %.1f um2, macros %.1f um2, core %.1f um2)" $value $utilisation \
  $frozen_cell_area $macro_area $core_area]
set figures_file $results_dir/1_synth_figures.txt
if {![file exists $figures_file]} {
  verdict synthesis_figures 0 "$figures_file is missing"
} else {
  set cell_area ""
  regexp -line {^standard_cell_area_um2 (\S+)$} [read [open $figures_file]] -> cell_area
  if {$cell_area eq ""} {
    verdict synthesis_figures 0 "no standard_cell_area_um2 in $figures_file"
  } else {
    puts [format "NOTE utilisation of the current netlist %.4f (cells %.1f um2), not judged" \
      [expr {($cell_area + $macro_area) / $core_area}] $cell_area]
  }
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die_aspect [expr {abs($aspect - $die_aspect) <= 0.001}] [format "%.4f for %.1f" $aspect $die_aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set ok 1
foreach margin $margins {
  if {$margin < $core_margin || $margin > $core_margin + $row_height} {
    set ok 0
  }
}
verdict core_margin $ok "west, south, east, north $margins um for $core_margin"

# MACRO KEEP-OUTS
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      lappend problems "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}
foreach cell $cells {
  if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
    lappend problems "[$cell getName] is not placed"
    continue
  }
  set cell_box [$cell getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      lappend problems "[$cell getName] lies in the halo of [$macro getName]"
    }
  }
}
verdict macro_keepouts [expr {![llength $problems]}] \
  "[llength $macros] macros, ${macro_halo} um halos: [join [lrange $problems 0 9] {; }]"

# MACRO ORIENTATION
# Every pin is on a macro's west edge, so an upright macro faces west and a mirrored one east. The edge with the
# pins must face a channel: no other macro within one lane channel's width on that side.
set problems {}
foreach macro $macros {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient ni {R0 MY}} {
    lappend problems "[$macro getName] is $orient"
    continue
  }
  set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  if {$orient eq "R0"} {
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $reach}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > $x1 && [$other_box xMin] < $x2
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$macro getName] ($orient) has its pins against [$other getName]"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set same_column [expr {$orient eq "R0" ? [$other_box xMin] == [$box xMin] : [$other_box xMax] == [$box xMax]}]
    if {$same_column && [$other getOrient] ne $orient} {
      lappend problems "[$macro getName] and [$other getName] share a column in different orientations"
    }
  }
}
verdict macro_orientation [expr {![llength $problems]}] "[join [lrange $problems 0 9] {; }]"

# PIN SIDES
set top_level [[[[ord::get_db] getTech] findLayer $signal_layer_top] getRoutingLevel]
set problems {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || ![llength $pins]} {
    lappend problems "$name has no side or no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      if {$side ne $expected} {
        lappend problems "$name is on '$side' for $expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "$name is on $layer"
      }
    }
  }
  dict incr counts $expected
}
verdict pin_sides [expr {![llength $problems]}] "$counts [join [lrange $problems 0 9] {; }]"

# SIGNAL AND SUPPLY LAYERS
set limits [read [open $project_dir/signoff/sst_lookup.limits.toml]]
set locked_top ""
regexp {\[routing\][^\[]*top_layer = "(\w+)"} $limits -> locked_top
set problems {}
if {$locked_top ne $signal_layer_top} {
  lappend problems "flow top layer $signal_layer_top, locked $locked_top"
}
if {[$block getMaxRoutingLayer] != $top_level} {
  lappend problems "the database routes signals up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] has wire on [$layer getName]"
      break
    }
  }
}
set supply_seen {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $supply_seen} {
        lappend supply_seen [$layer getName]
      }
    }
  }
}
foreach layer $supply_layers {
  if {$layer ni $supply_seen} {
    lappend problems "no supply wire on $layer"
  }
}
verdict routing_layers [expr {![llength $problems]}] \
  "signals M1 to $signal_layer_top, supply on [lsort $supply_seen] [join [lrange $problems 0 9] {; }]"

# SCAN CHAINS
# The clock of a flop is found again here from the netlist, through gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The pin or port that drives a net, looking back through buffers that repair and port buffering put in.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Chains as stitched before the tree, or as restitched by leaf for a database after it.
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$results_dir/scan_chains.txt"}]
set problems {}
if {![file exists $chain_file]} {
  lappend problems "$chain_file is missing"
} else {
  set chains [dict create]
  foreach line [split [read [open $chain_file]] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain clock position name
    dict lappend chains $chain [list $clock $name]
  }
  set expected {}
  dict for {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} {
      lappend expected $clock
    }
  }
  if {[dict size $chains] != [llength $expected]} {
    lappend problems "[dict size $chains] chains for [llength $expected]"
  }
  set chained 0
  dict for {chain members} $chains {
    set previous "scan_in\[$chain\]"
    set clocks {}
    foreach member $members {
      lassign $member clock name
      set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$flop eq "NULL"} {
        lappend problems "chain $chain names $name, which is not in the database"
        break
      }
      if {[source_of [[$flop findITerm SI] getNet]] ne $previous} {
        lappend problems "chain $chain breaks before $name"
        break
      }
      set root [clock_root [[$flop findITerm CLK] getNet]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set previous "[$flop getName]/QN"
      incr chained
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ne [lindex $expected $chain]} {
      lappend problems "chain $chain is clocked by '$clocks' for [lindex $expected $chain]"
    }
    set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[source_of $scan_out_net] ne $previous} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[regexp {_sync.*stage1_q} [lindex $members end 1]]} {
      lappend problems "chain $chain ends on the synchroniser stage [lindex $members end 1]"
    }
  }
  set flops 0
  foreach cell $cells {
    if {[[$cell getMaster] isSequential] && ![string match ICG* [[$cell getMaster] getName]]} {
      incr flops
      if {![string match SDFH* [[$cell getMaster] getName]]} {
        lappend problems "[$cell getName] is no scan flop"
      }
    }
  }
  if {$flops != $chained} {
    lappend problems "$chained flops in chains of $flops"
  }
}
verdict scan_chains [expr {![llength $problems]}] "$scan_chains [join [lrange $problems 0 9] {; }]"

# THRESHOLD VOLTAGE
# SLVT cells over every standard cell, with taps, fill and decap left out, held to the specification's 25%.
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  verdict slvt_share 0 "no standard cells"
} else {
  set share [expr {100.0 * $slvt_cells / $logic_cells}]
  verdict slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells, at most 25%%" $share $logic_cells]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
