source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_physical_libraries
read_verilog $results_dir/1_synth.v
link_design sst_lookup

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# The die was sized at RTL freeze from that netlist's area at 46% utilization and a 2:1 outline, and it stays
# fixed since: later RTL and ECO revisions keep the outline. The core sits core_margin inside it, on the site
# and row grid.
set die_height $frozen_die_height
set die_width $frozen_die_width
set m $core_margin
set core_x [expr {ceil($m / $site_width) * $site_width}]
set core_y [expr {ceil($m / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2.0 * $core_y) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2.0 * $core_x) / $site_width) * $site_width}]

set die_height [format %.3f $die_height]
set die_width [format %.3f $die_width]
set core_box [list [format %.3f $core_x] [format %.3f $core_y] \
  [format %.3f [expr {$core_x + $core_width}]] [format %.3f [expr {$core_y + $core_height}]]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

puts [format "FLOORPLAN cell_area_um2 %.1f macro_area_um2 %.1f core_um %.3f x %.3f die_um %s x %s utilisation %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS, PINS AND STAGE REGIONS
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/regions.tcl

# ROWS
# Rows under a macro and its halo go, so the halo is a keep-out for every standard cell.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan.odb
