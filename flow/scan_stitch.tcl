source [file join [file dirname [info script]] common.tcl]
open_stage 6_global.odb

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]

# CLOCK OF EACH FLOP
# The clock pin's net is followed back through clock gates, buffers and inverters to a clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chains"
  }
  dict lappend flops_by_clock $clock $inst
}

# ORDER BY LOCATION
# A clock's flops are cut into as many vertical strips as it has chains, of equal count. Each chain climbs the
# west half of its strip and comes down the east half, so that both of its ends are near the scan pins at the
# south edge, and within a half it turns in 5.4 um bands.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops upward} {
  set band [dbu 5.4]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchroniser's first stage must not end a chain, where it would drive the scan output.
proc first_stage {inst} {
  return [regexp {_sync.*stage1_q} [$inst getName]]
}

set chains {}
set chain_clocks {}
dict for {clock count} $scan_chains {
  set flops {}
  foreach flop [dict get $flops_by_clock $clock] {
    lappend flops [list [lindex [centre $flop] 0] $flop]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $flops $first $last] {
      lappend strip [lindex $item 1]
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]
    if {[first_stage [lindex $order end]]} {
      for {set other [expr {[llength $order] - 2}]} {$other >= 0 && [first_stage [lindex $order $other]]} {incr other -1} {}
      if {$other < 0} {
        error "chain [llength $chains] holds only synchroniser first stages"
      }
      set last [lindex $order end]
      lset order end [lindex $order $other]
      lset order $other $last
    }
    lappend chains $order
    lappend chain_clocks $clock
  }
}

# STITCHING
# SDFH has only QN, so every stage inverts. A buffer at each end keeps the scan pins off the flops.
proc port_buffer {name location} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc release_port {bterm} {
  global block
  set old [$bterm getNet]
  $bterm disconnect
  if {$old eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == [llength $drivers] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
    foreach driver $drivers {
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

set chain_file [open $results_dir/scan_chains.txt.tmp w]
puts $chain_file "# chain clock position instance"
set index 0
foreach order $chains clock $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set in_buffer [port_buffer scan_in_buffer_$index [lrange [[lindex $order 0] getLocation] 0 1]]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_port_$index]
    $scan_in connect $port_net
  }
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_$position]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$index $clock $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  set out_buffer [port_buffer scan_out_buffer_$index [lrange [[lindex $order end] getLocation] 0 1]]
  [$out_buffer findITerm A] connect $previous
  release_port $scan_out
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $scan_out connect $port_net
  [$out_buffer findITerm Y] connect $port_net
  global_connect

  puts [format "CHAIN %2d %-7s %5d flops" $index $clock [llength $order]]
  incr index
}
close $chain_file
file rename -force $results_dir/scan_chains.txt.tmp $results_dir/scan_chains.txt

# Open SI pins were the only endpoints without constraints until now.
check_constrained

save_stage 7_stitched.odb
