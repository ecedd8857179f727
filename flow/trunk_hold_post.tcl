# After the signals' detailed route: the clock nets that trunk_hold_pre.tcl
# held get their wiring back as ordinary routed nets, unchanged. The trunk
# keep-out (trunk_keepout.tcl) goes too: its blockages, each bound to a
# trunk cell, and the lock on the trunk cells, so that fill closes the gaps.

if {![info exists ::trunk_held] || ![llength $::trunk_held]} {
  error "no held clock nets to put back: trunk_hold_pre.tcl has not run"
}
foreach name $::trunk_held {
  release $name
  [$::block findNet $name] clearGuides
}
puts "trunk hold: [llength $::trunk_held] clock nets put back"

set keepouts 0
foreach blockage [$::block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr keepouts
  }
}
if {!$keepouts} {
  error "no trunk keep-out to take away: trunk_keepout.tcl has not run"
}
set unlocked 0
foreach name $::trunk_held {
  foreach iterm [[$::block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
}
puts "trunk keep-out: $keepouts blockages taken away, $unlocked trunk cells unlocked"
