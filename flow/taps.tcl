source [file join [file dirname [info script]] common.tcl]
open_stage 3_pdn.odb

# TAPS
# Rows were already cut round the macros with their halos, so tapcell cuts nothing more.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supplies

save_stage 4_taps.odb
