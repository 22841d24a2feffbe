source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(VIEWS_DIR)
set corners {ss tt ff}
set modes {func shift}

# NETLIST
read_physical_libraries
read_verilog $views_dir/sst_lookup.v
link_design sst_lookup
set port_names [lmap port [get_ports *] {get_full_name $port}]
set ports [llength $port_names]
puts "READ netlist ports $ports instances [llength [get_cells *]]"

# CONSTRAINTS
# The views' SDC must read without the layout's clock arrivals or any file outside the views.
foreach mode $modes {
  foreach corner $corners {
    read_sdc $views_dir/sst_lookup_${mode}_$corner.sdc
    if {[llength [all_clocks]] != 3} {
      error "sst_lookup_${mode}_$corner.sdc defines [llength [all_clocks]] clocks"
    }
    puts "READ sdc ${mode}_$corner clocks [llength [all_clocks]]"
  }
}

# ABSTRACT
read_lef $views_dir/sst_lookup.lef
set master [[ord::get_db] findMaster sst_lookup]
if {$master eq "NULL"} {
  error "sst_lookup.lef holds no macro sst_lookup"
}
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
puts [format "READ lef size %.3f x %.3f um signal_pins %d supply_pins %d" [microns [$master getWidth]] \
  [microns [$master getHeight]] $signal_pins $supply_pins]
set missing [lmap name $port_names {expr {[$master findMTerm $name] eq "NULL" ? $name : [continue]}}]
if {[llength $missing] || $signal_pins != $ports || $supply_pins != 2} {
  error "sst_lookup.lef has $signal_pins signal and $supply_pins supply pins for $ports ports,\
    and lacks [lrange $missing 0 4]"
}

# TIMING MODELS
foreach corner $corners {
  read_liberty $views_dir/sst_lookup_$corner.lib
  set cell [get_lib_cells -quiet sst_lookup_$corner/sst_lookup]
  if {![llength $cell]} {
    error "sst_lookup_$corner.lib holds no cell sst_lookup"
  }
  set missing [lmap name $port_names {
    expr {[llength [get_lib_pins -quiet sst_lookup_$corner/sst_lookup/$name]] ? [continue] : $name}
  }]
  set arcs [llength [$cell timing_arc_sets]]
  puts "READ lib $corner ports [expr {$ports - [llength $missing]}] timing_arc_sets $arcs"
  if {[llength $missing] || !$arcs} {
    error "sst_lookup_$corner.lib lacks the ports [lrange $missing 0 4], or has no timing arcs"
  }
}

# SIZES
foreach file [lsort [glob $views_dir/sst_lookup*]] {
  puts [format "SIZE %-24s %10.1f MB" [file tail $file] [expr {[file size $file] / 1.0e6}]]
}

# PARASITICS
# Extraction writes a net only where it has a wire, so a driver without a load (an unread input port, an SRAM
# output bit that nothing reads, a clock tree's dummy load, a buffer left without loads) is listed as unannotated.
# No reader of the views times such a driver, so only a driver whose net has a load counts as missing.
read_spef $views_dir/sst_lookup.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
if {![regexp $pattern $annotation -> unannotated listed partial]} {
  error "parasitic annotation report not understood: [string range $annotation 0 200]"
}
set drivers [lmap line [split [string trimright $listed] \n] {string trim $line}]
if {[llength $drivers] != $unannotated} {
  error "parasitic annotation report counts $unannotated unannotated drivers and lists [llength $drivers]"
}

# DRIVERS WITH A LOAD
set loaded {}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name is not a pin of sst_lookup.v"
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      lappend loaded $name
      break
    }
  }
  $connected finish
}
puts [format "READ spef unannotated_drivers %d without_load %d with_load %d partially_annotated %d" $unannotated \
  [expr {$unannotated - [llength $loaded]}] [llength $loaded] $partial]
if {[llength $loaded] || $partial} {
  error "[llength $loaded] loaded drivers have no parasitics in sst_lookup.spef (first [join [lrange $loaded 0 4] {, }]),\
    and $partial are partly annotated"
}
