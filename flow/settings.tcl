# FLOORPLAN
set utilisation 0.46                 ;# standard cells and macros over the core
set die_aspect 2.0                   ;# die width over die height
set frozen_die_width 401.760         ;# um, fixed at RTL freeze
set frozen_die_height 200.880        ;# um
set core_margin 2.0                  ;# um between die and core, for pins
set macro_halo 2.0                   ;# um of keep-out round every macro
set stack_gap 0.96                   ;# um between stacked macros, for the lowest pin's M4 wire
set edge_channel 12.0                ;# um, west and east channels of the through bus's first and third stages
set lane_channel_weight 47.0         ;# relative width of a lane channel between its two columns
set shared_channel_weight 45.0       ;# relative width of the shared channel
set row_height 0.270
set site_width 0.054

# MACROS BY MASTER AND NAME
# role {master instance-pattern}; patterns are regular expressions on the flat instance name
set macro_roles {
  filter_lo {fakeram7_64x256 {u_filter_lo\.u_macro$}}
  filter_hi {fakeram7_64x256 {u_filter_hi\.u_macro$}}
  index     {fakeram_256x128 {u_index_ram\.u_macro$}}
  data0     {fakeram_256x128 {u_data_ram0\.u_macro$}}
  data1     {fakeram_256x128 {u_data_ram1\.u_macro$}}
  sep0      {fakeram_256x128 {u_sep_ram0\.u_macro$}}
  sep1      {fakeram_256x128 {u_sep_ram1\.u_macro$}}
  handle0   {fakeram_256x64 {u_handle_ram0\.u_macro$}}
  handle1   {fakeram_256x64 {u_handle_ram1\.u_macro$}}
}

# PINS BY SIDE
set pin_sides {
  north {cmd_* res_* ahb_* clk rst_n hclk hresetn}
  south {blk_* fetch_* scan_*}
  west  {dma_in* dma_clk}
  east  {dma_out*}
}
set pin_layer_vertical M5            ;# north and south edges
set pin_layer_horizontal M4          ;# west and east edges

# ROUTING
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set supply_layers {M8 M9}

# SCAN
# chains per clock, numbered in this order from 0
set scan_chains {clk 13 dma_clk 2 hclk 1}

# PLACEMENT
set place_density 0.55
set legalise_displacement {60 60}   ;# um; repair buffers over the macro columns must reach a channel

# TIMING REPAIR
set setup_margin 50.0                ;# ps, for the clock tree's skew and routed wires
set repair_utilisation 60            ;# percent of the core
