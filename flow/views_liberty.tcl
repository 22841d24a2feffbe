set timing_corners [list $::env(VIEWS_CORNER)]
source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
set suffix [dict get {slow ss typical tt fast ff} $timing_corners]
read_db $::env(VIEWS_ODB)

# CONSTRAINTS WITHOUT DRIVERS
# The model counts a driving cell on a clock port into every arc (38 ps at SS on this block), and the top adds its
# own driver again, so the corner's functional SDC is read without its set_driving_cell lines.
set handle [open $views_dir/sst_lookup_func_$suffix.sdc]
set constraints {}
foreach line [split [read $handle] \n] {
  if {![string match set_driving_cell* $line]} {
    lappend constraints $line
  }
}
close $handle
set handle [file tempfile model_sdc]
puts $handle [join $constraints \n]
close $handle
read_sdc $model_sdc
file delete $model_sdc

# PARASITICS
# With VIEWS_SPEF empty, as for a database before routing, the placement's estimate stands in.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
# One corner is loaded, because with several every model takes the slow corner's clock-to-output.
write_timing_model -library_name sst_lookup_$suffix -cell_name sst_lookup $views_dir/sst_lookup_$suffix.lib.tmp
file rename -force $views_dir/sst_lookup_$suffix.lib.tmp $views_dir/sst_lookup_$suffix.lib
