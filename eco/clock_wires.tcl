# CLOCK NETS
# Every net from a clock port to a register, memory or clock-gate clock pin, traced back from the pins through
# the tree's buffers, inverters and gates.
proc clock_nets {} {
  set nets [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string tolower [[$iterm getMTerm] getName]] eq "clk"} {
        lappend queue [$iterm getNet]
      }
    }
  }

  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
        lappend queue [[[$iterm getInst] findITerm $input] getNet]
      }
    }
  }
  return [dict values $nets]
}

# FIXED CLOCK WIRES
# The detailed router keeps a net's wire and routes around it when the wire's first path is FIXED, while a special
# net loses its wire. Each clock net that still has its wire gets every path re-encoded as FIXED for the route and
# as ROUTED again before the database is written, and the callers must leave these wires in place. A clock net
# whose wire the ECO removed, because its pins changed or moved, is routed with the signal nets.
proc fix_clock_wires {} {
  set fixed {}
  set rerouted {}
  foreach net [clock_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend rerouted [$net getName]
    } else {
      set_wire_type $net FIXED
      lappend fixed $net
    }
  }
  puts "ECO clock_nets_kept [llength $fixed] clock_nets_rerouted [llength $rerouted]"
  foreach name [lsort $rerouted] {
    puts "ECO clock_net_rerouted $name"
  }
  return $fixed
}

# A path that is no longer FIXED means the net's wire was replaced during the route.
proc free_clock_wires {fixed} {
  foreach net $fixed {
    if {[$net getWire] eq "NULL"} {
      error "clock net [$net getName] lost its wire during the route"
    }
    set_wire_type $net ROUTED FIXED
  }
}

proc set_wire_type {net type {expected ""}} {
  set wire [$net getWire]
  set items [wire_items $net]
  foreach item $items {
    if {$expected ne "" && [lindex $item 0] in {path short virtual junction} && [lindex $item 1] ne $expected} {
      error "clock net [$net getName]: [lindex $item 0] of type [lindex $item 1], not $expected"
    }
  }
  set ops [wire_ops $wire]
  write_wire_items $net $items $type
  compare_wire_items $net $items $type
  compare_wire_ops $net $ops $type
}

# WIRE ITEMS
# One list per item that the decoder returns, with the wire type second in path, short, virtual and junction items.
# The decoder skips colors and point properties and Tcl cannot call its getRect, so these come from the raw ops.
# Raw opcodes (low five bits) are 0 path, 1 short, 2 junction, 11 operand, 12 property, 13 virtual, 14 rect,
# 15 no-op, 16 color and 17 via color.
proc wire_items {net} {
  set wire [$net getWire]
  set names [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set scanned 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set start [$decoder getJunctionId]
    read_skipped_ops $net $scanned $start items
    set scanned $start
    if {![dict exists $names $op]} {
      error "clock net [$net getName]: decoder opcode $op at raw index $start is not handled"
    }
    switch [dict get $names $op] {
      PATH {
        lappend items [list path [$decoder getWireType] [$decoder getLayer]]
      }
      SHORT {
        lappend items [list short [$decoder getWireType] [$decoder getLayer] [$decoder getJunctionValue]]
      }
      VWIRE {
        lappend items [list virtual [$decoder getWireType] [$decoder getLayer] [$decoder getJunctionValue]]
      }
      JUNCTION {
        lappend items [list junction [$decoder getWireType] [$decoder getJunctionValue]]
      }
      RULE {
        lappend items [list rule [$decoder getRule]]
      }
      POINT {
        lappend items [list point {*}[$decoder getPoint] ""]
      }
      POINT_EXT {
        lappend items [list extended_point {*}[$decoder getPoint_ext] ""]
      }
      VIA {
        lappend items [list via [$decoder getVia]]
      }
      TECH_VIA {
        lappend items [list tech_via [$decoder getTechVia]]
      }
      RECT {
        set codes [lmap i {0 1 2 3} {expr {[$wire getOpcode [expr {$start + $i}]] & 0x1f}}]
        if {$codes ne {14 11 11 11}} {
          error "clock net [$net getName]: rect at raw index $start has opcodes $codes"
        }
        lappend items [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$start + $i}]}]]
      }
      ITERM {
        lappend items [list iterm [$decoder getITerm]]
      }
      BTERM {
        lappend items [list bterm [$decoder getBTerm]]
      }
    }
  }
  read_skipped_ops $net $scanned [$wire length] items

  # Renaming the object's command away frees it. odb::delete_dbWireDecoder would leave the command behind, and
  # a later decoder at the same address would then be freed twice.
  rename $decoder ""
  return $items
}

proc read_skipped_ops {net from to items_name} {
  upvar $items_name items
  set wire [$net getWire]
  for {set i $from} {$i < $to} {incr i} {
    set value [$wire getData $i]
    switch [expr {[$wire getOpcode $i] & 0x1f}] {
      12 {
        if {[lindex $items end 0] ni {point extended_point} || [lindex $items end end] ne ""} {
          error "clock net [$net getName]: property at raw index $i follows no point"
        }
        lset items end end $value
      }
      15 {
        error "clock net [$net getName]: no-op at raw index $i"
      }
      16 {
        lappend items [list color $value]
      }
      17 {
        lappend items [list via_color $value]
      }
    }
  }
}

proc wire_ops {wire} {
  set ops {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend ops [list [$wire getOpcode $i] [$wire getData $i]]
  }
  return $ops
}

# WIRE ENCODING
# Junction ids are raw indices, which stay the same because every op is written again in the same order. The Tcl
# encoder takes no mask color and no point property, so only zero values can be written.
proc write_wire_items {net items type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    set rule {}
    if {[lindex $item 0] in {path short virtual junction} && [lindex $items $i+1 0] eq "rule"} {
      set rule [lindex $items [incr i] 1]
    }
    switch [lindex $item 0] {
      path {
        $encoder newPath [lindex $item 2] $type {*}$rule
      }
      short {
        $encoder newPathShort [lindex $item 3] [lindex $item 2] $type {*}$rule
      }
      virtual {
        $encoder newPathVirtualWire [lindex $item 3] [lindex $item 2] $type {*}$rule
      }
      junction {
        # The encoder writes the junction's first point itself, from the point that the junction refers to.
        set point [lindex $items [incr i]]
        if {[lindex $point 0] eq "point"} {
          $encoder newPath [lindex $item 2] $type {*}$rule
        } elseif {[lindex $point 0] eq "extended_point"} {
          $encoder newPathExt [lindex $item 2] [lindex $point 3] $type {*}$rule
        } else {
          error "clock net [$net getName]: junction item $i is followed by [lindex $point 0], not a point"
        }
      }
      rule {
        error "clock net [$net getName]: rule item $i does not follow the start of a path"
      }
      point {
        if {[lindex $item 3] ni {"" 0}} {
          error "clock net [$net getName]: point item $i has property [lindex $item 3]"
        }
        $encoder addPoint [lindex $item 1] [lindex $item 2]
      }
      extended_point {
        if {[lindex $item 4] ni {"" 0}} {
          error "clock net [$net getName]: point item $i has property [lindex $item 4]"
        }
        $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
      }
      via {
        $encoder addVia [lindex $item 1]
      }
      tech_via {
        # addTechVia writes its own color reset
        $encoder addTechVia [lindex $item 1]
        if {[lindex $items $i+1] eq {color 0}} {
          incr i
        }
      }
      rect {
        $encoder addRect {*}[lrange $item 1 4]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
      color - via_color {
        if {[lindex $item 1] != 0} {
          error "clock net [$net getName]: [lindex $item 0] item $i has mask [lindex $item 1]"
        }
        $encoder [expr {[lindex $item 0] eq "color" ? "clearColor" : "clearViaColor"}]
      }
      default {
        error "clock net [$net getName]: item $i of kind [lindex $item 0] is not handled"
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# RE-ENCODING CHECKS
proc compare_wire_items {net items type} {
  set found [wire_items $net]
  if {[llength $found] != [llength $items]} {
    error "clock net [$net getName]: [llength $found] wire items after re-encoding, [llength $items] before"
  }
  for {set i 0} {$i < [llength $items]} {incr i} {
    set before [lindex $items $i]
    set after [lindex $found $i]
    if {[lindex $after 0] in {path short virtual junction}} {
      if {[lindex $after 1] ne $type} {
        error "clock net [$net getName]: item $i is [lindex $after 1] after re-encoding, not $type"
      }
      set before [lreplace $before 1 1]
      set after [lreplace $after 1 1]
    }
    if {$before ne $after} {
      error "clock net [$net getName]: item $i was {$before} and is {$after} after re-encoding"
    }
  }
}

# Only the type bits of path, short, junction and virtual ops may change.
proc compare_wire_ops {net ops type} {
  set found [wire_ops [$net getWire]]
  if {[llength $found] != [llength $ops]} {
    error "clock net [$net getName]: [llength $found] raw ops after re-encoding, [llength $ops] before"
  }
  set type_bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  for {set i 0} {$i < [llength $ops]} {incr i} {
    lassign [lindex $ops $i] before_op before_data
    lassign [lindex $found $i] after_op after_data
    if {($after_op & 0x1f) in {0 1 2 13}} {
      if {($after_op & 0xe0) != $type_bits} {
        error "clock net [$net getName]: raw op $i is $after_op after re-encoding, without the $type bits"
      }
      set before_op [expr {$before_op & 0x1f}]
      set after_op [expr {$after_op & 0x1f}]
    }
    if {$before_op != $after_op || $before_data != $after_data} {
      error "clock net [$net getName]: raw op $i was $before_op/$before_data and is $after_op/$after_data"
    }
  }
}
