# After the signals' detailed route: the clock nets that trunk_hold_pre.tcl
# held get their wiring back as ordinary routed nets, unchanged.

if {![info exists ::trunk_held] || ![llength $::trunk_held]} {
  error "no held clock nets to put back: trunk_hold_pre.tcl has not run"
}
foreach name $::trunk_held {
  release $name
  [$::block findNet $name] clearGuides
}
puts "trunk hold: [llength $::trunk_held] clock nets put back"
