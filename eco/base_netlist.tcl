read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set output [open $::env(ECO_BASE_NETLIST).tmp w]

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $output "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

# CELLS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set line [list cell [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    lappend line "[$mterm getName]:[string index [$mterm getIoType] 0]:[$net getName]"
  }
  puts $output [join $line " "]
}
close $output
file rename -force $::env(ECO_BASE_NETLIST).tmp $::env(ECO_BASE_NETLIST)
puts "ECO base_cells [llength [$block getInsts]] base_nets [llength [$block getNets]]"
