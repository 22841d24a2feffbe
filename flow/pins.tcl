# PORTS BY SIDE
set side_ports [dict create north {} south {} west {} east {} scan {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $side
      }
    }
  }
  if {$found eq ""} {
    error "port $name has no side"
  }
  if {[string match scan_* $name]} {
    set found scan
  }
  dict lappend side_ports $found $name
}

# EDGE SPANS
# Commands, results and AHB-Lite enter over the shared channel, and so do the block stream and the fetch port at
# the south. Each group gets at least three vertical tracks a pin. The through bus keeps to the middle of the
# west and east edges, where it crosses the block at mid-height.
proc centred_span {centre length low high} {
  set start [expr {max($low, $centre - $length / 2.0)}]
  set end [expr {min($high, $start + $length)}]
  set start [expr {max($low, $end - $length)}]
  return [format "%.3f-%.3f" $start $end]
}

lassign [dict get $channel_spans shared] shared_x1 shared_x2
set shared_centre [expr {($shared_x1 + $shared_x2) / 2.0}]
set shared_section 0.0
foreach span $column_spans {
  lassign $span owner orientation roles x1 x2
  if {$owner eq "shared"} {
    set shared_section [expr {$shared_section + $x2 - $x1}]
  }
}
set shared_section [expr {$shared_section + $shared_x2 - $shared_x1 + 4.0 * $macro_halo}]
set track 0.048
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]

set north [dict get $side_ports north]
set north_length [expr {max($shared_section, 3.0 * $track * [llength $north])}]
set_io_pin_constraint -pin_names $north -region top:[centred_span $shared_centre $north_length 0 $die_width]

set south [dict get $side_ports south]
set south_length [expr {max($shared_section, 3.0 * $track * [llength $south])}]
set south_span [centred_span $shared_centre $south_length 0 $die_width]
set_io_pin_constraint -pin_names $south -region bottom:$south_span

# Scan pins take the south edge west of the block stream.
set scan [dict get $side_ports scan]
set scan_end [lindex [split $south_span -] 0]
set_io_pin_constraint -pin_names $scan -region bottom:[format "%.3f-%.3f" [expr {$core_lx + $edge_channel}] $scan_end]

set middle [expr {$die_height / 2.0}]
set west [dict get $side_ports west]
set_io_pin_constraint -pin_names $west \
  -region left:[centred_span $middle [expr {max(0.5 * $die_height, 3.0 * $track * [llength $west])}] 0 $die_height]
set east [dict get $side_ports east]
set_io_pin_constraint -pin_names $east \
  -region right:[centred_span $middle [expr {max(0.5 * $die_height, 3.0 * $track * [llength $east])}] 0 $die_height]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
