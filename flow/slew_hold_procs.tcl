# Procedures of the stages after the ECO stage that change cells on the routed database: the driver of a net, and
# the worst hold slack at the fast corner of the paths through a cell's outputs, by which a change is undone.

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc hold_through {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      error "hold_through: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach path [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
