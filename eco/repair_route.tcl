# REVISION REPAIR: ROUTE OF THE CHANGED NETS
# The repair stage (eco/repair.tcl) leaves its legalised database with the changed nets' wires removed and their
# guides in place (ROUTE_FROM). This stage routes them and writes ROUTE_TO, with each detailed route in an OpenROAD
# process of its own. Run B2's repair stage routed in its own session: its first detailed route stopped with
# DRT-1231 on a scan enable pin, and every later detailed_route in that session began its first pass with the 375
# markers that the stopped one had reached, whichever wires had been removed, including all of them; the stage
# then saved a database with 375 markers. A route in a new process reads only the database.
# - A DRT-1231 stop names a pin without an access point: that cell's nets lose their wires, the database is saved
#   and the route starts again in a new process, at most three times a step.
# - Markers left after the route of the changed nets: every net that a marker names loses its wires and is routed
#   again. Markers left after that: every wire goes and the block is routed again from its guides, as the ECO
#   stage does. Markers left then stop the stage.
# The driver process loads no design; each step is this script again, with ROUTE_STEP set.
set route_script [file normalize [info script]]
set eco_dir [file dirname $route_script]
set flow_dir [file join [file dirname $eco_dir] flow]
set results_dir $::env(RESULTS_DIR)

proc read_lines {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

if {[info exists ::env(ROUTE_STEP)]} {
  # ONE STEP: read ROUTE_STEP_FROM, remove the wires that ROUTE_STEP_FREE names (none, all, or a file with a net
  # name a line), route, and write the outcome to ROUTE_STEP_STATUS.
  source $flow_dir/settings.tcl
  source $flow_dir/late_settings.tcl
  source $eco_dir/clock_wires.tcl
  set_thread_count $::env(THREADS)
  read_db $results_dir/$::env(ROUTE_STEP_FROM)
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
  set block [ord::get_db_block]

  proc free_wires {nets} {
    global kept
    set freed 0
    foreach net $nets {
      if {![$net isSpecial] && ![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    return $freed
  }

  set fixed_clock_nets [fix_clock_wires]
  set kept [dict create]
  foreach net $fixed_clock_nets {
    dict set kept [$net getName] 1
  }
  set free $::env(ROUTE_STEP_FREE)
  if {$free eq "all"} {
    set freed [free_wires [$block getNets]]
  } elseif {$free ne "none"} {
    set nets {}
    foreach name [split [string trim [read_lines $free]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route step: no net $name in [file tail $::env(ROUTE_STEP_FROM)]"
      }
      lappend nets $net
    }
    set freed [free_wires $nets]
  } else {
    set freed 0
  }
  puts "ROUTE step free $free nets_freed $freed"

  set report $::env(ROUTE_STEP_REPORT)
  file delete -force $report
  if {[catch {detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_STEP_ITERATIONS) \
      -drc_report_iter_step 1 -verbose 1} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read_lines $::env(ROUTE_STEP_LOG)]]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error "detailed route: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    if {$inst eq "NULL"} {
      error "detailed route: $message, and no instance for $pin"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set freed [free_wires $nets]
    free_clock_wires $fixed_clock_nets
    # The stopped route wrote nothing back, so this database is the step's input with the pin's nets freed.
    write_db $results_dir/$::env(ROUTE_STEP_RETRY).tmp
    file rename -force $results_dir/$::env(ROUTE_STEP_RETRY).tmp $results_dir/$::env(ROUTE_STEP_RETRY)
    write_text $::env(ROUTE_STEP_STATUS) "access $pin $freed\n"
    exit 0
  }
  if {![file exists $report]} {
    error "detailed route: no report $report"
  }
  set markers [regexp -all {violation type:} [read_lines $report]]
  free_clock_wires $fixed_clock_nets
  write_db $results_dir/$::env(ROUTE_STEP_TO).tmp
  file rename -force $results_dir/$::env(ROUTE_STEP_TO).tmp $results_dir/$::env(ROUTE_STEP_TO)
  write_text $::env(ROUTE_STEP_STATUS) "markers $markers\n"
  exit 0
}

# DRIVER
source $flow_dir/late_settings.tcl
set route_from $::env(ROUTE_FROM)
set route_to $::env(ROUTE_TO)
set logs_dir [file join [file dirname $results_dir] logs]
set reports_dir [file join [file dirname $results_dir] reports]
file mkdir $reports_dir
set name [file rootname $route_to]
set retry ${name}_retry.odb
set report $reports_dir/route_${name}_drc.rpt
set status [file join $logs_dir ${name}_route.status]

# The repair stage writes how many nets it left to route beside its database.
set count_file $results_dir/[file rootname $route_from].nets
if {![file exists $count_file]} {
  error "route: no $count_file from the repair stage"
}
if {![regexp {^nets_to_route (\d+)$} [string trim [read_lines $count_file]] - to_route]} {
  error "route: $count_file does not give nets_to_route"
}
puts "REPAIR route nets_to_route $to_route"

set step_count 0
# One route step, started again in a new process after each DRT-1231 stop; returns the markers left.
proc route_step {from free iterations} {
  global results_dir logs_dir route_to retry report status step_count route_script
  set attempts 0
  while 1 {
    incr step_count
    set log [file join $logs_dir [file rootname $route_to]_route_$step_count.log]
    file delete -force $status
    set ::env(ROUTE_STEP) 1
    set ::env(ROUTE_STEP_FROM) $from
    set ::env(ROUTE_STEP_TO) $route_to
    set ::env(ROUTE_STEP_RETRY) $retry
    set ::env(ROUTE_STEP_FREE) $free
    set ::env(ROUTE_STEP_ITERATIONS) $iterations
    set ::env(ROUTE_STEP_REPORT) $report
    set ::env(ROUTE_STEP_STATUS) $status
    set ::env(ROUTE_STEP_LOG) $log
    set started [clock seconds]
    if {[catch {exec openroad -no_init -no_splash -exit $route_script > $log 2>@1} message]} {
      error "route step $step_count failed ([file tail $log]): [string range $message end-400 end]"
    }
    if {![file exists $status]} {
      error "route step $step_count wrote no status ([file tail $log])"
    }
    set outcome [string trim [read_lines $status]]
    puts "REPAIR route_step $step_count from $from free [file tail $free] iterations $iterations\
      [expr {[clock seconds] - $started}] s: $outcome"
    switch -regexp -matchvar match -- $outcome {
      {^access (\S+) (\d+)$} {
        if {[incr attempts] > 3} {
          error "route: DRT-1231 a fourth time, on [lindex $match 1]"
        }
        set from $retry
        set free none
      }
      {^markers (\d+)$} {
        return [lindex $match 1]
      }
      default {
        error "route: unparsed status '$outcome'"
      }
    }
  }
}

if {!$to_route} {
  file copy -force $results_dir/$route_from $results_dir/$route_to.tmp
  # file copy keeps the source's date, which is older than this stage's stamp.
  file mtime $results_dir/$route_to.tmp [clock seconds]
  file rename -force $results_dir/$route_to.tmp $results_dir/$route_to
  puts "REPAIR route none"
} else {
  set markers [route_step $route_from none 10]
  puts "REPAIR route markers $markers"
  if {$markers} {
    set names [dict create]
    foreach {- net} [regexp -all -inline {net:(\S+)} [read_lines $report]] {
      if {$net ni {VDD VSS}} {
        dict set names $net 1
      }
    }
    set list_file [file join $logs_dir ${name}_marked_nets.txt]
    write_text $list_file "[join [dict keys $names] \n]\n"
    set markers [route_step $route_to $list_file 10]
    puts "REPAIR route_marked_nets [dict size $names] markers $markers"
  }
  if {$markers} {
    set markers [route_step $route_to all $route_end_iteration]
    puts "REPAIR route_full markers $markers"
  }
  if {$markers} {
    file delete -force $results_dir/$route_to
    error "route: $markers markers after the full reroute"
  }
}
file delete -force $results_dir/$retry
