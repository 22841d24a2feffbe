# CLOCK WIRES OVER CELLS
# The revisions' routes hold the kept clock nets' wires as FIXED paths (eco/clock_wires.tcl). The detailed router
# routes around them and reports nothing where a held wire overlaps a cell that the revision placed after the base
# was routed, since both are fixed to it. Run A5's sign-off found four such shorts: clock leaf wires on M1 and M2
# over the internal shapes or the scan enable pin of four new flops. These procedures find every kept clock
# wire shape that overlaps, or stands closer than the layer's minimum spacing to, a shape of another net or an
# obstruction of a placed cell, on each layer that both have.

# A rectangle as {layer x_min y_min x_max y_max}.
proc clock_wire_shapes {net} {
  set shapes {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "clock net [$net getName]: a via that is not a technology via"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
  return $shapes
}

# A cell's pin and obstruction shapes in the block's coordinates, as {layer x_min y_min x_max y_max net}, with
# an empty net for obstructions and unconnected pins. Standard cells only take R0, MX, MY and R180.
proc cell_shapes {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend boxes [list $geometry $net]
      }
    }
  }
  foreach geometry [$master getObstructions] {
    lappend boxes [list $geometry ""]
  }
  set shapes {}
  foreach item $boxes {
    lassign $item geometry net
    set layer [$geometry getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set xa [$geometry xMin]
    set xb [$geometry xMax]
    set ya [$geometry yMin]
    set yb [$geometry yMax]
    switch $orient {
      R0 { set rect [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]] }
      MX { set rect [list [expr {$x0 + $xa}] [expr {$y0 + $height - $yb}] [expr {$x0 + $xb}] [expr {$y0 + $height - $ya}]] }
      MY { set rect [list [expr {$x0 + $width - $xb}] [expr {$y0 + $ya}] [expr {$x0 + $width - $xa}] [expr {$y0 + $yb}]] }
      R180 {
        set rect [list [expr {$x0 + $width - $xb}] [expr {$y0 + $height - $yb}] [expr {$x0 + $width - $xa}] \
          [expr {$y0 + $height - $ya}]]
      }
      default { error "cell [$inst getName]: orientation $orient is not handled" }
    }
    lappend shapes [list [$layer getName] {*}$rect $net]
  }
  return $shapes
}

# Kept clock nets (with wires) whose wires conflict with a standard cell's shapes: a dict from the net's name to
# a list of {instance layer} items. Macros, fill and taps are left out: the revisions place none of them.
proc clock_wire_conflicts {clock_nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set bin 2000
  set spacing [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict set spacing [$layer getName] [$layer getSpacing]
    }
  }
  set bins [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set cell_cache [dict create]
  set conflicts [dict create]
  set checked 0
  foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    foreach shape [clock_wire_shapes $net] {
      lassign $shape layer xa ya xb yb
      if {![dict exists $spacing $layer]} {
        continue
      }
      set space [dict get $spacing $layer]
      set seen [dict create]
      for {set bx [expr {($xa - $space) / $bin}]} {$bx <= ($xb + $space) / $bin} {incr bx} {
        for {set by [expr {($ya - $space) / $bin}]} {$by <= ($yb + $space) / $bin} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach inst [dict get $bins $bx,$by] {
            set inst_name [$inst getName]
            if {[dict exists $seen $inst_name]} {
              continue
            }
            dict set seen $inst_name 1
            set box [$inst getBBox]
            if {$xa >= [$box xMax] + $space || $xb <= [$box xMin] - $space || $ya >= [$box yMax] + $space
                || $yb <= [$box yMin] - $space} {
              continue
            }
            if {![dict exists $cell_cache $inst_name]} {
              dict set cell_cache $inst_name [cell_shapes $inst]
            }
            incr checked
            foreach cell_shape [dict get $cell_cache $inst_name] {
              lassign $cell_shape cell_layer ca cb cc cd cell_net
              if {$cell_layer ne $layer || $cell_net eq $name} {
                continue
              }
              if {$xa < $cc + $space && $ca < $xb + $space && $ya < $cd + $space && $cb < $yb + $space} {
                dict lappend conflicts $name [list $inst_name $layer]
                break
              }
            }
          }
        }
      }
    }
  }
  puts "CLOCK_CONFLICTS cells $cells pairs_checked $checked nets [dict size $conflicts]"
  return $conflicts
}

