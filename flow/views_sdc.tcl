set timing_corners [list $::env(VIEWS_CORNER)]
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set suffix [dict get {slow ss typical tt fast ff} $timing_corners]
set sdc_file $::env(VIEWS_SDC)
read_db $::env(VIEWS_ODB)
read_sdc $sdc_file

# PARASITICS
# The SPEF is read after the SDC, whose loads would otherwise be timed wrongly until it was read again. A database
# before routing has no wires to extract. With VIEWS_SPEF empty the placement's estimate stands in, so that the
# scripts can be tried on an earlier stage.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# MEAN CLOCK ARRIVALS
# The mode's SDC counts each port budget from a register whose clock arrives nearest the mean on this layout. The
# view gives the same budget against the clock's edge at its port, with the corner's mean arrival added to an
# input delay and taken from an output delay, so that it reads without the layout.
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival == 0.0} {
    error "$name has no mean arrival, so the database has no clock tree"
  }
  dict set arrivals $name $arrival
  puts [format "ARRIVAL %s %s %s mean_ps %.1f" $mode $suffix $name $arrival]
}
set handle [file tempfile written_file]
close $handle
write_sdc -no_timestamp $written_file
set handle [open $written_file]
set lines [split [read $handle] \n]
close $handle
file delete $written_file

# FIXED BUDGETS
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] }
append delay_pattern {(.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
set source_name [string map [list $project_dir/ {}] $sdc_file]
set database_name [string map [list $project_dir/ {}] $::env(VIEWS_ODB)]
set means [lmap {name arrival} $arrivals {format "%s %.1f ps" $name $arrival}]
set output [list \
  "# Written by flow/views_sdc.tcl from $source_name on $database_name, for the [string toupper $suffix] corner." \
  "# Port budgets count from the mean clock arrival at the registers of that layout, fixed here as" \
  "# [join $means {, }]. Times are in ps and loads in fF. The reason for each exception is" \
  "# given beside it in $source_name."]
set fixed 0
foreach line $lines {
  if {[regexp $delay_pattern $line -> command value clock middle rest]} {
    set arrival [dict get $arrivals $clock]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line [format "%s %.1f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $middle $rest]
    incr fixed
  } elseif {[string match *-reference_pin* $line]} {
    error "line not understood: $line"
  }
  lappend output $line
}
if {!$fixed} {
  error "no port delay with a reference pin in $sdc_file"
}
set file_name $views_dir/sst_lookup_${mode}_$suffix.sdc
set handle [open $file_name.tmp w]
puts $handle [join $output \n]
close $handle
file rename -force $file_name.tmp $file_name
puts "SDC $file_name port_delays_fixed $fixed"
