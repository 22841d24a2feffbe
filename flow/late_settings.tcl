# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40         ;# um
set clock_macro_cluster_size 4        ;# clock gates in one cluster of the gates' tree
set clock_macro_cluster_diameter 40   ;# um; at the builder's own 168 um, one gates' net took 192 ps on routes
set hold_margin 10.0                  ;# ps at the fast corner, against the 8 ps of hold uncertainty
set hold_buffer_percent 25            ;# of the instances; the fakeram inputs need 50 ps of hold each

# GLOBAL ROUTING
set route_setup_margin 20.0           ;# ps, for detailed routing's detours
set routing_adjustment 0.25           ;# share of each layer's tracks kept free for detailed routing
set congestion_iterations 10

# DETAILED ROUTING
set route_end_iteration 64

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
