# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name dma_clk -period 10000 [get_ports dma_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks dma_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so the memories take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# scan_mode stays high for the whole test, so every clock gate is open and rst_n reaches the core past reset_sync.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set through [at_mean_arrival dma_clk]
set fabric [at_mean_arrival hclk]

proc set_port_budget {reference ports budget args} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} {
    error "no port matches $ports"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference {*}$args -max $budget $inputs
    set_input_delay {*}$reference {*}$args -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference {*}$args -max $budget $outputs
    set_output_delay {*}$reference {*}$args -min 0 $outputs
  }
}

# CORE CLOCK
set_port_budget $core {cmd_valid cmd_ready cmd_data[*]} 3000
set_port_budget $core {res_tvalid res_tready res_tdata[*] res_tkeep[*] res_tlast} 3000
set_port_budget $core {blk_tvalid blk_tready blk_tdata[*] blk_tdest[*] blk_tuser blk_tlast} 3000
set_port_budget $core {fetch_valid fetch_ready fetch_data[*]} 3000
set_port_budget $core rst_n 3000

# THROUGH-BUS CLOCK
set_port_budget $through {dma_in[*] dma_out[*]} 3000

# FABRIC CLOCK
set_port_budget $fabric {ahb_* hresetn} 3000

# SCAN
# Chains 0 to 12 shift on clk, 13 and 14 on dma_clk and 15 on hclk, so each scan pin has its chain's clock.
set_port_budget $core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]} 3000
set_port_budget $core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]} 3000
set_port_budget $through {scan_in[13] scan_in[14] scan_out[13] scan_out[14]} 3000
set_port_budget $fabric {scan_in[15] scan_out[15]} 3000
set_port_budget $core {scan_en scan_mode} 3000
set_port_budget $through {scan_en scan_mode} 3000 -add_delay
set_port_budget $fabric {scan_en scan_mode} 3000 -add_delay

# CLOCK CROSSINGS
# The functional crossings between clk and hclk in config_sync and status_sync stay in the netlist in shift and
# are bounded as in functional mode, to one core period with no hold check, because the clocks keep no phase
# relation during test. No chain mixes clocks, so shift paths add no crossing.
proc crossing_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

set core_side [concat [crossing_registers clk *u_config_sync*] [crossing_registers clk *u_status_sync*]]
set fabric_side [concat [crossing_registers hclk *u_config_sync*] [crossing_registers hclk *u_status_sync*]]

# descriptors, request and fabric-alive flag into the core
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_side 1176
set_false_path -hold -from [get_clocks hclk] -to $core_side

# acknowledge, status snapshot and core-alive flag into the fabric
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $fabric_side 1176
set_false_path -hold -from [get_clocks clk] -to $fabric_side
