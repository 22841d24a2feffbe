set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# The first threshold voltage named gives the flops, taps and fillers.
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT {}} $vt]
}
set primary_tag [lindex $vt_tags 0]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}

# Stages before the clock tree read the slow corner alone. From the clock tree on, a stage sets
# timing_corners to {slow fast} before sourcing this file, so that hold is repaired at the fast corner while
# setup is judged at the slow one. The fakerams have one view, read at both corners under the SDC's derates.
# Where the kit has two releases of a library (SIMPLE RVT at FF), the platform's older one is read.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
set corner_files {slow SS fast FF typical TT}
source $platform_dir/liberty_suppressions.tcl
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set corner_args [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  set suffix [dict get $corner_files $corner]
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_*.lib*]]
      read_liberty {*}$corner_args [lindex $files 0]
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_args $platform_dir/lib/NLDM/$master.lib
  }
}

proc read_physical_libraries {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# STAGE DATABASES
proc open_stage {odb} {
  global results_dir
  read_db $results_dir/$odb
  read_constraints
}

proc read_constraints {} {
  global project_dir platform_dir signal_layer_bottom signal_layer_top clock_layer_bottom
  read_sdc $project_dir/constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {odb} {
  global results_dir
  write_db $results_dir/$odb.tmp
  file rename -force $results_dir/$odb.tmp $results_dir/$odb
}

# QUERIES
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PLACEMENT REGIONS
# The lane and through-bus regions guide global placement alone. The legalizer failed on the lane regions
# (DPL-0017, or with a wide search it moved the cells to the regions' edges for 51% more wire), and it keeps every
# other cell out of a region, which pushed the through bus's port buffers and later its clock buffers up to 45 um
# from their flops (run F2). The regions go before the first legalisation, and the cells then move only as far as
# legalisation takes them.
proc release_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
  puts "REGION cells_released $released"
}

# SUPPLY CHECK
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
}

# ENDPOINT CHECK
# OpenSTA's check_setup only prints its findings, so its command is asked for the list. It also names endpoints
# that have only a setup bound, such as the first reset stage under its set_max_delay, so an endpoint with a
# finite setup slack is kept out.
proc check_constrained {} {
  set lines {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set open {}
    foreach name [lrange $finding 1 end] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin] || [get_property $pin slack_max] eq "INF"} {
        lappend open $name
      }
    }
    if {[llength $open] || [llength $finding] == 1} {
      lappend lines "[lindex $finding 0] [lrange $open 0 4]"
    }
  }
  if {[llength $lines]} {
    error [join $lines "; "]
  }
}

# SETUP FIGURES
# A path list from find_timing_paths lasts only until the next search, so each slack is read at once.
proc report_setup_by_clock {} {
  foreach clock {clk dma_clk hclk} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    puts [format "TIMING %-7s setup worst_slack_ps %.1f tns_ps %.1f violating_endpoints %d" $clock $worst $total $count]
  }
}

# The module of an endpoint is its kept hierarchy plus the flattened prefix of its leaf name.
proc endpoint_module {pin_name} {
  set parts [split [string range $pin_name 0 [string last / $pin_name]-1] /]
  set leaf [lindex $parts end]
  set module [join [lrange $parts 0 end-1] /]
  if {[string last . $leaf] > 0} {
    set prefix [string range $leaf 0 [string last . $leaf]-1]
    set module [expr {$module eq "" ? $prefix : "$module/$prefix"}]
  }
  return [expr {$module eq "" ? "top" : $module}]
}

# Failing endpoints are summed by module and the worst are listed by name. Where none fail, the worst of each
# path group stand in.
proc report_worst_by_module {count} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $paths]} {
    set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
  }
  set endpoints {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    lappend endpoints [list [get_property $path slack] [endpoint_module $pin] $pin]
  }
  set endpoints [lsort -real -index 0 $endpoints]
  set modules {}
  foreach item $endpoints {
    dict lappend modules [lindex $item 1] $item
  }
  dict for {module items} $modules {
    set total 0.0
    foreach item $items {
      set total [expr {$total + min(0.0, [lindex $item 0])}]
    }
    puts [format "MODULE %-36s endpoints %4d worst_slack_ps %7.1f tns_ps %9.1f" $module [llength $items] \
      [lindex $items 0 0] $total]
  }
  foreach item [lrange $endpoints 0 $count-1] {
    puts [format "WORST %-36s %7.1f %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
  }
}

# THRESHOLD VOLTAGE SHARE
# Counted as flow/synth_figures.py counts: standard cells by the suffix of their master, taps and fillers aside.
proc report_vt_share {} {
  set total 0
  set by_vt [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    dict incr by_vt [lindex [split [$master getName] _] end]
    incr total
  }
  puts "CELLS standard_cells $total"
  foreach vt {SL L R} {
    puts [format "CELLS share_%sVT_pct %.1f" $vt [expr {100.0 * [dict get $by_vt $vt] / $total}]]
  }
}
