# Before the signals' detailed route: the clock nets above the leaves, routed
# by the trunk route (trunk_route.tcl), are the only nets with wiring at this
# point. Each is held as fixed special wiring with its guides set aside, so
# that the router neither moves it nor crosses it. trunk_hold_post.tcl puts
# the wiring back once the signals are routed.

source [file join [file dirname [info script]] trunk_hold.tcl]
set ::block [ord::get_db_block]
set ::patch [expr {round(0.1 * [$::block getDbUnitsPerMicron])}]
set ::trunk_held {}
foreach net [$::block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold $net
    lappend ::trunk_held [$net getName]
  }
}
if {![llength $::trunk_held]} {
  error "5_1_grt.odb holds no routed clock net: the trunk route has not run"
}
puts "trunk hold: [llength $::trunk_held] routed clock nets held while the signals route"
