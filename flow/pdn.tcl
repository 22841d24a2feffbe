source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 straps run over every macro to pick up its M4 rails. M6 is kept sparse for the
# buses that cross the macro columns. M8 and M9 carry the mesh that the bumps feed. Run F3 dropped 3.26% with
# M7 at a 21.6 um pitch and 1.6 um straps on M8 and M9, so M7 now matches M8's pitch and the top straps have
# the deck's widest metal (2 um).
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 2.0

# Default via arrays above M6 break the cut spacing rules (V6 and V7 want 0.046 um between cuts, V8 0.057),
# so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
define_pdn_grid -name macros -macro -orient {R0 R180 MX MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" \
  -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn.odb
