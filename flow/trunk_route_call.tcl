# One router call of the trunk route (trunk_route.tcl), in a session of its
# own: the nets of TRUNK_GROUP are routed again from the plan's windows and
# guides, with every other net held, and the database is written in place.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_hold.tcl]
source $::env(TRUNK_PLAN)

set input $::env(RESULTS_DIR)/5_1_grt.odb
set group $::env(TRUNK_GROUP)
set call $::env(TRUNK_CALL)
set low_layers {M2 M3 M4 M5}
# Passes of the router. Alone, these nets converged within four passes on
# final-l2's global route (38, 7, 2, 0 markers).
set iterations 20

read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set patch [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

# Every other net is held: trunk nets already routed as fixed special
# wiring, the rest with their guides set aside. The group's nets lose any
# wiring and get their windows as guides from M1 to M6 and the global
# router's M6 and M7 guides.
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $group} {
    continue
  }
  hold $net
  incr count
}
set group_windows {}
set group_areas {}
foreach name $group {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $windows $name]} {
    error "$name is not a trunk net of the plan"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach window [dict get $windows $name] {
    foreach level {1 2 3 4 5 6} {
      set layer [$tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$window] 0
    }
  }
  foreach guide [dict get $trunk_guides $name] {
    lassign $guide layer via_layer rect congested
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect {*}$rect] $congested
  }
  lappend group_windows {*}[dict get $windows $name]
  lappend group_areas {*}[dict get [expr {$::env(TRUNK_WIDE) ? $wide_areas : $areas}] $name]
}
set blocks [block_outside $group_windows $group_areas]
puts "trunk route: call $call, [llength $group] nets, $count others held, [llength $blocks] blocks"

clear_access_points
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(REPORTS_DIR)/5_1_trunk_drc_$call.rpt
detailed_route -verbose 1 -droute_end_iter $iterations -output_drc $report
foreach obstruction $blocks {
  odb::dbObstruction_destroy $obstruction
}
# Nets of the group that a marker names go to the next round. A held trunk
# net that the marker names too goes with them, in the same call, since its
# fixed wiring can leave the group's net no way round (a short at a split
# buffer's pins).
set left [markers $report]
set marked {}
set pairs {}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set named 0
    set trunk {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $windows $name]} {
        lappend trunk $name
        set named [expr {$named || $name in $group}]
      }
    }
    if {!$named} {
      error "a marker of call $call names no net of its group: $line ($report)"
    }
    foreach name $trunk {
      dict set marked $name 1
    }
    if {[llength [lsort -unique $trunk]] > 1} {
      lappend pairs [lsort -unique $trunk]
    }
  }
}
close $stream
set stream [open $::env(OBJECTS_DIR)/5_1_trunk_marked_$call.txt w]
puts -nonewline $stream [join [dict keys $marked] "\n"]
close $stream
set stream [open $::env(OBJECTS_DIR)/5_1_trunk_bound_$call.txt w]
puts -nonewline $stream [join $pairs "\n"]
close $stream
puts "trunk route: call $call ends with $left router markers on [dict size $marked] nets"
foreach name $group {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "call $call left $name unrouted"
  }
  $net clearGuides
}

# Everything held goes back as it was
foreach name [dict keys $held] {
  release $name
}
clear_access_points
write_db $input
