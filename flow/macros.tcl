# FIND MACROS
# Each macro is known by its master and the name of its wrapper; a lane's macros also carry gen_lane[N], with
# the brackets escaped in the database.
set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set owner shared
  if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set owner $lane
  }
  set role ""
  dict for {candidate rule} $macro_roles {
    lassign $rule master pattern
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      set role $candidate
    }
  }
  if {$role eq ""} {
    error "macro $name ([[$inst getMaster] getName]) has no place in the floorplan"
  }
  if {[dict exists $macros $owner $role]} {
    error "two macros take $owner $role"
  }
  dict set macros $owner $role $inst
}
set lanes [llength [lsearch -all -inline -not [dict keys $macros] shared]]

# COLUMNS, WEST TO EAST
# A lane is its data column, its channel and its index and filter column. The shared section (separator keys,
# shared channel, handles) sits after the first half of the lanes. Pins are on a macro's west edge, so a column
# west of its channel is mirrored (MY) to face it.
set layout {}
set shared_after [expr {($lanes + 1) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $shared_after} {
    lappend layout [list column shared MY {sep0 sep1}]
    lappend layout [list channel shared]
    lappend layout [list column shared R0 {handle0 handle1}]
  }
  lappend layout [list column $lane MY {data0 data1}]
  lappend layout [list channel $lane]
  lappend layout [list column $lane R0 {index filter_lo filter_hi}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# COLUMN SIZES
set column_width_sum 0.0
set channel_weight_sum 0.0
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
foreach item $layout {
  if {[lindex $item 0] eq "channel"} {
    set weight [expr {[lindex $item 1] eq "shared" ? $shared_channel_weight : $lane_channel_weight}]
    set channel_weight_sum [expr {$channel_weight_sum + $weight}]
    continue
  }
  lassign $item kind owner orientation roles
  set width 0.0
  set height 0.0
  foreach role $roles {
    lassign [macro_size [dict get $macros $owner $role]] w h
    set width [expr {max($width, $w)}]
    set height [expr {$height + $h}]
  }
  set height [expr {$height + ([llength $roles] - 1) * $stack_gap}]
  if {$height > $core_uy - $core_ly} {
    error [format "column %s %s is %.1f um tall in a %.1f um core: the arrangement for %d lanes needs its own columns" \
      $owner $roles $height [expr {$core_uy - $core_ly}] $lanes]
  }
  set column_width_sum [expr {$column_width_sum + $width}]
}

# CHANNEL WIDTHS
# What the columns and the two edge channels leave is shared out between the channels by weight.
set free [expr {$core_ux - $core_lx - 2.0 * ($edge_channel + $macro_halo) - $column_width_sum}]
set unit [expr {$free / $channel_weight_sum}]
if {$unit * $lane_channel_weight < 2.0 * $macro_halo + 10.0} {
  error [format "lane channels would be %.1f um wide" [expr {$unit * $lane_channel_weight}]]
}

# PLACEMENT
# Each column stands in the middle of the core's height, so that buses cross it on every layer at both ends: the
# lanes' result buses and the commands at the north, the block stream's fan-out to the write ports at the south.
# Hung from the north edge, the columns left the north crossing M6 alone, and runs F2 and F3 put most of their
# global-route overflow there. The handle column is short and hangs from the north edge, so that the shared
# channel widens below it.
set channel_spans [dict create]
dict set channel_spans west [list $core_lx [expr {$core_lx + $edge_channel}]]
dict set channel_spans east [list [expr {$core_ux - $edge_channel}] $core_ux]
set x [expr {$core_lx + $edge_channel + $macro_halo}]
set column_spans {}
foreach item $layout {
  if {[lindex $item 0] eq "channel"} {
    set weight [expr {[lindex $item 1] eq "shared" ? $shared_channel_weight : $lane_channel_weight}]
    set gap [expr {round($unit * $weight / $site_width) * $site_width}]
    dict set channel_spans [lindex $item 1] [list [expr {$x + $macro_halo}] [expr {$x + $gap - $macro_halo}]]
    set x [expr {$x + $gap}]
    continue
  }
  lassign $item kind owner orientation roles
  set width 0.0
  foreach role $roles {
    set width [expr {max($width, [lindex [macro_size [dict get $macros $owner $role]] 0])}]
  }
  set y $core_uy
  if {!($owner eq "shared" && $orientation eq "R0")} {
    set column_height 0.0
    foreach role $roles {
      set column_height [expr {$column_height + [lindex [macro_size [dict get $macros $owner $role]] 1]}]
    }
    set column_height [expr {$column_height + ([llength $roles] - 1) * $stack_gap}]
    set y [expr {$core_uy - ($core_uy - $core_ly - $column_height) / 2.0}]
  }
  foreach role $roles {
    set inst [dict get $macros $owner $role]
    lassign [macro_size $inst] w h

    # A mirrored column lines its macros up on its east edge, an upright one on its west edge. A macro's pins lie
    # on the M4 tracks (0.048 um pitch) when its origin is on a multiple of the pitch, so it steps down to one.
    set left [format %.3f [expr {$orientation eq "MY" ? $x + $width - $w : $x}]]
    set bottom [format %.3f [expr {floor(($y - $h) / 0.048 + 1e-9) * 0.048}]]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    set y [expr {[microns [[$inst getBBox] yMin]] - $stack_gap}]
  }
  lappend column_spans [list $owner $orientation $roles $x [expr {$x + $width}] [expr {$y + $stack_gap}]]
  set x [expr {$x + $width}]
}

foreach span $column_spans {
  lassign $span owner orientation roles x1 x2 bottom
  puts [format "COLUMN %-6s %-3s %-28s x %.3f to %.3f, south edge %.3f" $owner $orientation $roles $x1 $x2 $bottom]
}
dict for {name span} $channel_spans {
  lassign $span x1 x2
  puts [format "CHANNEL %-6s x %.3f to %.3f, %.2f um of rows" $name $x1 $x2 [expr {$x2 - $x1}]]
}
