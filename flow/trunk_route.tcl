# Trunk route: the clock nets above the leaves routed on M6 and M7, apart
# from pin access, after global routing and before the signals

# The detailed router takes no layer range per net: with the signals beside
# them it left the M6 and M7 guides of these nets for lower layers wherever
# they were cheaper (hops on M2 and M3 between clock cells about 1 um apart,
# M5 jogs between M6 tracks and M5 legs across M6 strap pairs), and a bottom
# layer of M6 for a whole call leaves their pins on M1 unreachable
# (DRT-0255). So this stage routes these nets alone, with every other net
# set aside and M2 to M5 blocked outside a window round each pin of the
# nets being routed, over their M6 and M7 guides and windows grown by one
# GCell in the first call and by 2 um in later rounds, where jogs and legs
# below M6 were seen (blocks over the whole die made a pass
# take more than five minutes, since the router prepares each block in
# every worker that it meets):
# - the windows are the trunk check's own pin-access reach round each pin,
#   read from the check's output so that both use one derivation. The
#   check takes a low shape as pin access only within one pin's reach, so
#   two windows of one net that overlap are cut apart midway between the
#   pins, or, where one pin lies within the other's reach (cells that
#   abut), the one is clipped to the other's window;
# - a net keeps the global router's M6 and M7 guides and gets its windows as
#   guides from M1 to M6; the global router's guides below M6 go;
# - all nets route in a first call. A window is open to every net of a
#   call, so a net can still step down in another net's window; the trunk
#   check names such nets, and they route again in later rounds, in groups
#   whose windows lie more than 2 um from each other's guides, with the
#   wiring of all other trunk nets held.
# Each router call runs in a session of its own (trunk_route_call.tcl),
# since a second call in one session keeps the first one's memory. The
# signals' detailed route then holds this wiring in the same way
# (trunk_hold_pre.tcl, trunk_hold_post.tcl). The stage rewrites 5_1_grt.odb.
# Make's flow runs it after do-5_1_grt. Without a keep-out, on signoff-l5's
# global route, it left no low shape, but the signals' detailed route with
# this wiring held stalled at 361 router markers, 346 of them against held
# trunk wiring at the pin access of the neighbouring cells
# (runs/trunk-route.rst); the keep-out before global routing
# (trunk_keepout.tcl) moves those pins away.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_hold.tcl]

set input $::env(RESULTS_DIR)/5_1_grt.odb
set here [file dirname [file normalize [info script]]]
set check [file join [file dirname $here] checks trunk_layers.tcl]
set plan $::env(OBJECTS_DIR)/5_1_trunk_plan.tcl
set trunk_layers {M6 M7}
set gap_um 0.072
set near_um 2.0
set area_um 0.6
set max_rounds 6

# A session's output goes to a log of its own beside the stage's log
proc run_openroad {script what log} {
  set path [file join $::env(LOG_DIR) $log]
  set status [catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >& $path} message]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {$status} {
    error "$what failed ($path): $message\n[join [lrange [split $text "\n"] end-20 end] "\n"]"
  }
  return $text
}

# The nets above the leaves, by the walk that the layout picture uses
set names_file $::env(OBJECTS_DIR)/5_1_trunk_nets.txt
set ::env(PICTURE_DESIGN) $input
set ::env(PICTURE_NETS) $names_file
run_openroad [file join $here clock_nets.tcl] "the walk of the clock nets on $input" 5_1_trunk_nets.log
set stream [open $names_file]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $names]} {
  error "no clock net above the leaves in $input"
}

# The check's reach, from its first line. On an unrouted database the check
# goes on to fail, which says nothing here.
set ::env(CHECK_DESIGN) $input
catch {exec openroad -no_init -no_splash -exit $check 2>@1} text
if {![regexp -line {^pin access reaches ([0-9.]+) um in x and ([0-9.]+) um in y} $text -> reach_x_um reach_y_um]} {
  error "the trunk check gave no pin-access reach on $input:\n$text"
}

read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round($reach_x_um * $dbu)}]
set reach_y [expr {round($reach_y_um * $dbu)}]
set gap [expr {round($gap_um * $dbu)}]
set near [expr {round($near_um * $dbu)}]
set grow [expr {round($area_um * $dbu)}]
puts "trunk route: [llength $names] nets, pin access reach $reach_x_um um in x and $reach_y_um um in y"

proc within_one_reach {net} {
  set pins [pin_boxes $net]
  foreach pin $pins {
    lassign $pin x1 y1 x2 y2
    set all 1
    foreach other $pins {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 < $x1 - $::reach_x || $ox2 > $x2 + $::reach_x || $oy1 < $y1 - $::reach_y || $oy2 > $y2 + $::reach_y} {
        set all 0
        break
      }
    }
    if {$all} {
      return 1
    }
  }
  return 0
}

# Windows, the global router's trunk guides and the blocked areas of each
# net, written for the router's sessions
set windows {}
set trunk_guides {}
set regions {}
set areas {}
set wide_areas {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the walk named $name, which the database does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    error "$name is already routed in $input"
  }
  dict set windows $name [net_windows $net 1]
  set kept {}
  set grown {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect x1 y1 x2 y2
    lappend grown [list [expr {$x1 - $near}] [expr {$y1 - $near}] [expr {$x2 + $near}] [expr {$y2 + $near}]]
    if {[[$guide getLayer] getName] in $trunk_layers} {
      lappend kept [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] $rect [$guide isCongested]]
    }
  }
  # The global router's rounds against overflow can put a net of the
  # clock's layer range wholly below it, with no overflow left near it
  # (one of 163 nets, the rest of its tree on M6 and M7). Such a route is
  # lifted onto the trunk layers by direction, M2 and M4 to M6 and M3 and
  # M5 to M7, and the pins' windows join it as for every other net.
  if {![llength $kept] && ![within_one_reach $net]} {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < 2 || [$layer getName] in $trunk_layers} {
        continue
      }
      set lifted [expr {[$layer getDirection] eq "HORIZONTAL" ? [lindex $trunk_layers 0] : [lindex $trunk_layers 1]}]
      set box [$guide getBox]
      lappend kept [list $lifted $lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]
    }
    puts "trunk route: $name has no global route on [join $trunk_layers " and "], [llength $kept] guides lifted onto them"
  }
  # The global router gives no trunk guide to a net whose pins share a
  # GCell, such as a tree's root buffer placed beside its tap. Where every
  # pin lies within one pin's reach the net routes in its windows alone,
  # which the check takes as pin access.
  if {![llength $kept]} {
    if {![within_one_reach $net]} {
      error "$name has no global route on [join $trunk_layers " and "]"
    }
    puts "trunk route: $name routes in its pin windows alone, its pins lie within one pin's reach"
  }
  dict set trunk_guides $name $kept
  dict set regions $name $grown
  # Blocked areas: the trunk guides and the windows, grown by one GCell for
  # the first call and by 2 um for later rounds. Pins of one net in one
  # GCell get no trunk guide there, and without the windows in the area the
  # gap cut between their windows stayed open (an M2 hop of 0.684 um on
  # clock_tap_5); M5 legs of up to 1.5 um beside the guides survived later
  # rounds at one GCell.
  set boxes [concat [lmap guide $kept {lindex $guide 2}] [dict get $windows $name]]
  foreach variable {areas wide_areas} by [list $grow $near] {
    dict set $variable $name [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]
    }]
  }
}
set stream [open $plan w]
puts $stream "# Trunk route plan, written by trunk_route.tcl"
foreach variable {names windows trunk_guides areas wide_areas} {
  puts $stream [list set ::$variable [set $variable]]
}
close $stream

# Groups of nets that can route in one call: no net's windows near another's
# guides
proc clash {a b} {
  foreach window [dict get $::windows $a] {
    foreach box [dict get $::regions $b] {
      if {[overlaps $window $box]} {
        return 1
      }
    }
  }
  return 0
}
# Nets that one router marker named together stay together in every later
# round, the partner of a named net included
set bound {}
proc units_of {names} {
  set unit_of {}
  foreach name $names {
    dict set unit_of $name [list $name]
  }
  foreach pair $::bound {
    set members [lmap name $pair {expr {[dict exists $unit_of $name] ? $name : [continue]}}]
    if {![llength $members]} {
      continue
    }
    set merged $pair
    foreach name $members {
      lappend merged {*}[dict get $unit_of $name]
    }
    set merged [lsort -unique $merged]
    foreach name $merged {
      dict set unit_of $name $merged
    }
  }
  set units {}
  foreach name $names {
    set unit [dict get $unit_of $name]
    if {$unit ni $units} {
      lappend units $unit
    }
  }
  return $units
}
proc groups_of {names} {
  set groups {}
  foreach unit [units_of $names] {
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set free 1
      foreach name $unit {
        foreach other [lindex $groups $g] {
          if {[clash $name $other] || [clash $other $name]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        lset groups $g [concat [lindex $groups $g] $unit]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups $unit
    }
  }
  return $groups
}

# One router call in a session of its own, on the database in place
set calls 0
proc route_group {group} {
  incr ::calls
  set ::env(TRUNK_PLAN) $::plan
  set ::env(TRUNK_GROUP) $group
  set ::env(TRUNK_CALL) $::calls
  set ::env(TRUNK_WIDE) [expr {$::round > 1}]
  set text [run_openroad [file join $::here trunk_route_call.tcl] "trunk route call $::calls" 5_1_trunk_call_$::calls.log]
  foreach line [split $text "\n"] {
    if {[string match "trunk route:*" $line]} {
      puts $line
    }
  }
  set stream [open $::env(OBJECTS_DIR)/5_1_trunk_marked_$::calls.txt]
  set marked [split [string trim [read $stream]] "\n"]
  close $stream
  set stream [open $::env(OBJECTS_DIR)/5_1_trunk_bound_$::calls.txt]
  foreach pair [split [string trim [read $stream]] "\n"] {
    if {[llength $pair] > 1} {
      lappend ::bound $pair
    }
  }
  close $stream
  return [lmap name $marked {expr {$name eq "" ? [continue] : $name}}]
}

# The trunk check on the database; it names the nets that still have low
# shapes
proc judge {} {
  set ::env(CHECK_DESIGN) $::input
  catch {exec openroad -no_init -no_splash -exit $::check 2>@1} text
  set stream [open [file join $::env(LOG_DIR) 5_1_trunk_check_$::round.log] w]
  puts $stream $text
  close $stream
  if {![regexp -line {^TRUNK CHECK: (clean|FAIL)(.*)$} $text line]} {
    error "the trunk check gave no verdict on the trunk route:\n$text"
  }
  puts "trunk route: $line"
  set low {}
  foreach row [split $text "\n"] {
    if {[regexp {^low\s+(\S+)\s+\(} $row -> name]} {
      dict set low $name 1
    }
  }
  if {[regexp {^TRUNK CHECK: FAIL} $line] && ![dict size $low]} {
    error "the trunk check failed without naming a net:\n$text"
  }
  return [dict keys $low]
}

# First every net in one call, then the nets that the check names again or
# that a router marker names, in groups. The last round's nets stay routed
# whatever the check says of them, but no router marker may stay.
set round 1
set marked [route_group $names]
set low [lsort -unique [concat [judge] $marked]]
while {[llength $low] && $round < $max_rounds} {
  incr round
  set groups [groups_of $low]
  puts "trunk route: round $round, [llength $low] nets in [llength $groups] groups of [join [lmap g $groups {llength $g}] ", "]"
  set marked {}
  foreach group $groups {
    lappend marked {*}[route_group $group]
  }
  set low [lsort -unique [concat [judge] $marked]]
}
if {[llength $marked]} {
  error "the trunk route ends with router markers on [join $marked ", "]"
}
puts "trunk route: [llength $names] nets in $round rounds and $calls router calls on $::env(NUM_CORES) threads, [llength $low] with low shapes"
