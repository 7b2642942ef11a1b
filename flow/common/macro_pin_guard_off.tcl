# MACRO PIN GUARD, removed after detailed routing (see macro_pin_guard.tcl)
foreach guard $::macro_pin_guards {
  odb::dbObstruction_destroy $guard
}
puts "macro pin guard: [llength $::macro_pin_guards] blockages removed"
