source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan.odb

# GLOBAL PLACEMENT
# Routability-driven placement diverged once the through-bus regions had been placed. Timing-driven placement
# took 22 minutes at this size, mostly in its repair_design passes, so it is left to a later stage.
global_placement -density $place_density

check_supplies

save_stage 6_global.odb
