# THROUGH-BUS STAGES
# Each stage's flops are held to a band of its channel at mid-height, where the bus crosses the macros. The band is
# sized for the flops after scan replacement (SDFH, 0.3645 um2) at half density, and no smaller than 10 rows.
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
  set height [expr {max(10 * $row_height, 2.0 * 0.3645 * [llength $flops] / ($x2 - $x1))}]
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
