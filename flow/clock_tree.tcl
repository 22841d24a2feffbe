set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late_stages.tcl]
open_stage 9_repaired.odb

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the 19 macros on a tree of their own and clock them well ahead of their flops,
# so their pins leave the clock before the tree is built and join the register tree after it.
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend memory_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "CLOCK memory_pins_detached [llength $memory_pins]"

# LEAF LEVEL
# The builder takes clock gates for macros and balances their trees against the free registers' by padding, which
# left the free registers 100 ps later than the gated ones on routes (run F2). Here each gate is copied until it
# drives a leaf's worth of registers, the free registers get buffers of the same fan-out, and the builder makes
# one tree a clock down to these leaf drivers.
clone_clock_gates $clock_gate_sinks $leaf_span $clock_gate_master
add_leaf_drivers {clk dma_clk hclk} $clock_gate_sinks $leaf_span $leaf_driver_master
detailed_placement -max_displacement $legalise_displacement
set leaf_sinks [detach_leaf_sinks]

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -no_insertion_delay -repair_clock_nets
attach_sinks $leaf_sinks
restitch_by_leaf $results_dir/scan_chains.txt $results_dir/scan_chains_leaf.txt

# MEMORY CLOCKS AND LEAF BALANCE
# The memories are clocked ahead of their registers, since their inputs need 50 ps of hold and their outputs are
# late.
set memory_clock_buffer BUFx12f_ASAP7_75t_L
foreach item $memory_pins {
  lassign $item iterm root
  attach_to_nearest_leaf $iterm $root $memory_clock_buffer
}

# The memories' buffers lengthen the nets above the leaves that they join, and those reached 408 ps of slew at SS
# in run T5, so long clock wires are buffered before the leaves are balanced.
repair_clock_nets
balance_leaves $clock_balance_buffer $clock_balance_step 4 $memory_clock_advance

# LEGALISATION
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_placement -verbose

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean arrival at the registers, so the SDC is read again after the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_port_budgets
report_clock_figures
report_setup_by_clock
report_hold_by_clock
report_hold_classes $hold_margin

# TIMING REPAIR
# The gate copies' test enables hang on the scan mode's net, which repair passes over under case analysis (run
# F3: 1.47 ns of slew at 850 pins), so the case analysis is lifted for electrical repair.
unset_case_analysis [get_ports scan_mode]
repair_design
read_port_budgets
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilisation
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin -max_utilization $repair_utilisation \
  -max_buffer_percent $hold_buffer_percent

# LEGALISATION
detailed_placement -max_displacement $legalise_displacement
optimize_mirroring
check_placement -verbose

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_clock_figures
report_setup_by_clock
report_hold_by_clock
report_vt_share
report_worst_by_module 20
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -corner fast -fields {slew cap}
report_design_area
report_channel_density
check_constrained

save_stage 10_clocked.odb
