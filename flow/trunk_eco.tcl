# Trunk ECO: clock nets above the leaves rerouted on M6 and M7, apart from
# pin access, on the routed and filled database

# The detailed router takes no layer range per net, and leaves the M6 and M7
# guides of the clock nets for lower layers wherever they are cheaper: hops
# on M2 and M3 between clock cells about 1 um apart, M5 jogs between M6
# tracks and M5 legs across M6 strap pairs. This stage takes the nets that
# the trunk check finds below M6 beyond pin access, and routes them again in
# a session where everything else is held and M2 to M5 are blocked outside a
# window round each of the net's pins:
# - the windows are the check's own pin-access reach round each pin, read
#   from the check's output so that both use one derivation; where two
#   windows of one net overlap they are cut apart midway between the pins,
#   since the check takes a low shape as pin access only within one pin's
#   reach;
# - nets whose windows come near each other are routed in separate rounds,
#   since a window is open to every net routed in the same round;
# - every other net is held as it is routed: its wiring is set aside and a
#   copy of its shapes stands as fixed special wiring, so the router neither
#   moves it nor crosses it; afterwards the copies go and the wiring is
#   attached again unchanged.
# It rewrites 6_1_fill.odb in place, and leaves it as it is where the check
# finds nothing. It is not part of make's flow: on signoff-l5's layout the
# rounds did not converge and the second round ran out of memory
# (runs/trunk-eco.rst). To try it, run it between do-6_1_fill and
# do-6_report as in that record.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_hold.tcl]

set input $::env(RESULTS_DIR)/6_1_fill.odb
set check [file join [file dirname [file dirname [file normalize [info script]]]] checks trunk_layers.tcl]
set threads $::env(NUM_CORES)
set low_layers {M2 M3 M4 M5}
set gap_um 0.072
set patch_um 0.1
# passes of the router in each round: the first two remove most markers,
# later ones stalled (241, 62, 61, 46, 46 on signoff-l5's layout)
set round_iterations 2


lassign [run_check $input] verdict offending reach
puts "trunk ECO: check on the input: $verdict, [llength $offending] nets below the trunk layers"
if {$verdict eq "clean"} {
  puts "trunk ECO: nothing to reroute"
  exit 0
}

read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round([lindex $reach 0] * $dbu)}]
set reach_y [expr {round([lindex $reach 1] * $dbu)}]
set gap [expr {round($gap_um * $dbu)}]
set patch [expr {round($patch_um * $dbu)}]
set die [$block getDieArea]


set windows {}
set areas {}
foreach name $offending {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the trunk check named $name, which the database does not hold"
  }
  dict set windows $name [net_windows $net]
  # where the net may route: its windows and pins, grown by 2 um
  dict set areas $name [bounds [dict get $windows $name] [expr {2 * $dbu}]]
}

# Rounds: no net's windows inside another's area in the same round
set rounds {}
foreach name $offending {
  set placed 0
  for {set r 0} {$r < [llength $rounds]} {incr r} {
    set clash 0
    foreach other [lindex $rounds $r] {
      foreach window [dict get $windows $name] {
        if {[overlaps $window [dict get $areas $other]]} {
          set clash 1
        }
      }
      foreach window [dict get $windows $other] {
        if {[overlaps $window [dict get $areas $name]]} {
          set clash 1
        }
      }
    }
    if {!$clash} {
      lset rounds $r [concat [lindex $rounds $r] [list $name]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rounds [list $name]
  }
}
puts "trunk ECO: [llength $offending] nets in [llength $rounds] rounds"


# Guides: each window on the layers from the pin's up to M6, and M6 and M7
# over the net's area
proc guide_net {net windows area} {
  $net clearGuides
  set m6 [$::tech findLayer M6]
  set m7 [$::tech findLayer M7]
  foreach window $windows {
    foreach level {1 2 3 4 5 6} {
      set layer [$::tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$window] 0
    }
  }
  odb::dbGuide_create $net $m6 $m6 [odb::new_Rect {*}$area] 0
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect {*}$area] 0
}

# Every net but the rerouted ones is held; the rerouted ones lose their
# wiring and wait, special, for their round
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $windows [$net getName]]} {
    continue
  }
  hold $net
  incr count
}
puts "trunk ECO: $count nets held"
foreach name $offending {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  $net setSpecial
}


set_thread_count $threads
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set round 0
foreach names $rounds {
  incr round
  set round_windows {}
  foreach name $names {
    set net [$block findNet $name]
    $net clearSpecial
    guide_net $net [dict get $windows $name] [dict get $areas $name]
    lappend round_windows {*}[dict get $windows $name]
  }
  set blocks [block_outside $round_windows]
  puts "trunk ECO: round $round, [llength $names] nets, [llength $blocks] blocks"
  clear_access_points
  detailed_route -verbose 1 -droute_end_iter $round_iterations \
    -output_drc $::env(REPORTS_DIR)/6_trunk_eco_drc_$round.rpt
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk ECO: round $round ends with [markers $::env(REPORTS_DIR)/6_trunk_eco_drc_$round.rpt] router markers"
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "round $round left $name unrouted"
    }
    hold $net
  }
}

foreach name [dict keys $held] {
  release $name
}

# The held wiring leaves some pins of the rerouted nets too little room in
# their windows, so the rounds stop after a few passes and the router then
# repairs what is left with every net free and no blocks, as after any ECO.
# The rerouted nets keep this stage's guides for it.
clear_access_points
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_trunk_eco_drc.rpt
set left [markers $::env(REPORTS_DIR)/6_trunk_eco_drc.rpt]
if {$left} {
  error "the trunk ECO ends with $left router markers"
}
foreach name $offending {
  [$block findNet $name] clearGuides
}
write_db $input
puts "trunk ECO: [llength $offending] nets rerouted in [llength $rounds] rounds on $threads threads"

lassign [run_check $input] verdict remaining
puts "trunk ECO: check on the output: $verdict, [llength $remaining] nets below the trunk layers"
