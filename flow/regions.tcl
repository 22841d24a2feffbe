# THROUGH-BUS STAGES
# Each stage's flops are held to a band of its channel at mid-height, where the bus crosses the macros. The edge
# stages take the middle half of their edge, as their pins do. At half density in 18 um, the east stage drew the
# worst IR drop and pushed its clock buffers 45 um away (run F2). The shared stage's band holds its flops after
# scan replacement (SDFH, 0.3645 um2) at a quarter of the band's area, and no band is under 10 rows.
# Synthesis names the third stage's flops after the output port, so they are the pipe's flops of no other stage.
set stage_channel {1 west 2 shared 3 east}
set stage_flops [dict create 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match u_dma_pipe.* [$inst getName]]} {
    continue
  }
  set stage 3
  regexp {^u_dma_pipe\.stage([12])_q} [$inst getName] -> stage
  dict lappend stage_flops $stage $inst
}

set middle [expr {($core_ly + $core_uy) / 2.0}]
dict for {stage channel} $stage_channel {
  set flops [dict get $stage_flops $stage]
  if {![llength $flops]} {
    error "no flops found for through-bus stage $stage"
  }
  lassign [dict get $channel_spans $channel] x1 x2
  set height [expr {max(10 * $row_height, 4.0 * 0.3645 * [llength $flops] / ($x2 - $x1))}]
  if {$channel ne "shared"} {
    set height [expr {max($height, 0.5 * ($core_uy - $core_ly))}]
  }
  set y1 [expr {floor(($middle - $height / 2.0 - $core_ly) / $row_height) * $row_height + $core_ly}]
  set y2 [expr {ceil(($middle + $height / 2.0 - $core_ly) / $row_height) * $row_height + $core_ly}]

  set region [odb::dbRegion_create $block dma_stage$stage]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region dma_stage$stage]
  foreach flop $flops {
    $group addInst $flop
  }
  puts [format "REGION dma_stage%d %d flops in x %.3f to %.3f, y %.3f to %.3f" $stage [llength $flops] $x1 $x2 $y1 $y2]
}

# LANE REGIONS
# Each lane's cells are held to its own channel over the full height of the core. Left free, the placer drew
# them out of their channels, lane 0 into lane 1's and every lane into the shared channel (run F1), which
# stretched the lanes' nets across the die. The rows south of the columns stay free for the block stream's
# fan-out and the shared units.
set lane_members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane/} [$inst getName] -> lane]} {
    continue
  }
  dict lappend lane_members $lane $inst
}
if {[dict size $lane_members] != $lanes} {
  error "found cells of [dict size $lane_members] lanes, expected $lanes"
}
# A region's edges stand on the site grid.
dict for {lane members} $lane_members {
  lassign [dict get $channel_spans $lane] x1 x2
  set x1 [expr {$core_lx + ceil(($x1 - $core_lx) / $site_width - 1e-6) * $site_width}]
  set x2 [expr {$core_lx + floor(($x2 - $core_lx) / $site_width + 1e-6) * $site_width}]
  set region [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $region [dbu $x1] [dbu $core_ly] [dbu $x2] [dbu $core_uy]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lane$lane]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "REGION lane%d %d cells of %.0f um2 in x %.3f to %.3f, y %.3f to %.3f, %.0f%% of its area" $lane \
    [llength $members] $area $x1 $x2 $core_ly $core_uy [expr {100.0 * $area / (($x2 - $x1) * ($core_uy - $core_ly))}]]
}
