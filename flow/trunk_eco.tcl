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

set input $::env(RESULTS_DIR)/6_1_fill.odb
set check [file join [file dirname [file dirname [file normalize [info script]]]] checks trunk_layers.tcl]
set threads $::env(NUM_CORES)
set low_layers {M2 M3 M4 M5}
set gap_um 0.072
set patch_um 0.1
# passes of the router in each round: the first two remove most markers,
# later ones stalled (241, 62, 61, 46, 46 on signoff-l5's layout)
set round_iterations 2

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The trunk check on the input: offending nets and the pin-access reach
proc run_check {path} {
  set ::env(CHECK_DESIGN) $path
  set status [catch {exec openroad -no_init -no_splash -exit $::check 2>@1} text]
  set nets {}
  set reach {}
  set verdict ""
  foreach line [split $text "\n"] {
    if {[regexp {^low\s+(\S+)\s+\(} $line -> net]} {
      dict set nets $net 1
    } elseif {[regexp {^pin access reaches ([0-9.]+) um in x and ([0-9.]+) um in y} $line -> x y]} {
      set reach [list $x $y]
    } elseif {[regexp {^TRUNK CHECK: (clean|FAIL)} $line -> verdict]} {
    }
  }
  if {$verdict eq "" || [llength $reach] != 2} {
    error "trunk check gave no verdict or reach on $path:\n$text"
  }
  if {$verdict eq "FAIL" && ![dict size $nets]} {
    error "trunk check failed on $path without naming a net:\n$text"
  }
  return [list $verdict [dict keys $nets] $reach]
}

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

# Windows: each pin's box grown by the reach, pairs of one net cut apart
proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc net_windows {net} {
  set pins [pin_boxes $net]
  set windows [lmap pin $pins {
    lassign $pin x1 y1 x2 y2
    list [expr {$x1 - $::reach_x}] [expr {$y1 - $::reach_y}] [expr {$x2 + $::reach_x}] [expr {$y2 + $::reach_y}]
  }]
  set count [llength $pins]
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $windows $a] ax1 ay1 ax2 ay2
      lassign [lindex $windows $b] bx1 by1 bx2 by2
      if {$ax1 >= $bx2 || $bx1 >= $ax2 || $ay1 >= $by2 || $by1 >= $ay2} {
        continue
      }
      lassign [lindex $pins $a] px1 py1 px2 py2
      lassign [lindex $pins $b] qx1 qy1 qx2 qy2
      # separation of the pins on each axis, in units of the reach
      set sx [expr {double(max($px1, $qx1) - min($px2, $qx2)) / $::reach_x}]
      set sy [expr {double(max($py1, $qy1) - min($py2, $qy2)) / $::reach_y}]
      if {$sx >= $sy} {
        if {$px1 <= $qx1} {
          set mid [expr {($px2 + $qx1) / 2}]
          lset windows $a 2 [expr {min($ax2, $mid - $::gap / 2)}]
          lset windows $b 0 [expr {max($bx1, $mid + $::gap / 2)}]
        } else {
          set mid [expr {($qx2 + $px1) / 2}]
          lset windows $b 2 [expr {min($bx2, $mid - $::gap / 2)}]
          lset windows $a 0 [expr {max($ax1, $mid + $::gap / 2)}]
        }
      } else {
        if {$py1 <= $qy1} {
          set mid [expr {($py2 + $qy1) / 2}]
          lset windows $a 3 [expr {min($ay2, $mid - $::gap / 2)}]
          lset windows $b 1 [expr {max($by1, $mid + $::gap / 2)}]
        } else {
          set mid [expr {($qy2 + $py1) / 2}]
          lset windows $b 3 [expr {min($by2, $mid - $::gap / 2)}]
          lset windows $a 1 [expr {max($ay1, $mid + $::gap / 2)}]
        }
      }
    }
  }
  return $windows
}

proc bounds {boxes grow} {
  set x1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  return [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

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

# Holding a net: its wiring set aside, a copy of its shapes as fixed special
# wiring. Wires run between points with half their width beyond each end.
# A patch (the router's minimum-area fill) hangs from a point by offsets that
# the decoder gives Tcl no way to read, so it is held as a square of 0.1 um
# either side of that point, larger than any patch the router writes here.
proc wire_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

set held {}
proc hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne "" && $last ne $point} {
          set half [expr {[wire_width $net $layer] / 2}]
          lassign $last x1 y1
          lassign $point x2 y2
          odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {$last eq ""} {
          error "a via of [$net getName] has no point to stand on"
        }
        odb::dbSBox_create $swire $via {*}$last NONE
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {$last eq ""} {
          error "a patch of [$net getName] has no point to stand on"
        }
        lassign $last x y
        odb::dbSBox_create $swire $layer [expr {$x - $::patch}] [expr {$y - $::patch}] [expr {$x + $::patch}] [expr {$y + $::patch}] NONE
      }
    }
    $wire detach
  }
  # The router reads the guides of special nets too, and stops on those that
  # no longer meet routed pins, so they are set aside as well
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] \
      [[$guide getBox] xMax] [[$guide getBox] yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  dict set ::held [$net getName] [list $wire $guides]
}

proc release {name} {
  set net [$::block findNet $name]
  $net destroySWires
  $net clearSpecial
  lassign [dict get $::held $name] wire guides
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Blocks on M2 to M5 outside the round's windows, over the die, in vertical
# strips. They count as minimum-width metal for spacing.
proc block_outside {windows} {
  lassign [list [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]] dx1 dy1 dx2 dy2
  set xs [list $dx1 $dx2]
  foreach window $windows {
    lappend xs [expr {max($dx1, min($dx2, [lindex $window 0]))}] [expr {max($dx1, min($dx2, [lindex $window 2]))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wx1 <= $x1 && $wx2 >= $x2} {
        lappend spans [list [expr {max($dy1, $wy1)}] [expr {min($dy2, $wy2)}]]
      }
    }
    set y $dy1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend rects [list $x1 $y $x2 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $dy2} {
      lappend rects [list $x1 $y $x2 $dy2]
    }
  }
  set made {}
  foreach name $::low_layers {
    set layer [$::tech findLayer $name]
    foreach rect $rects {
      set obstruction [odb::dbObstruction_create $::block $layer {*}$rect]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend made $obstruction
    }
  }
  return $made
}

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

# The router stops with a segmentation fault while it writes back the access
# points of a database that already holds them from the flow's routing
# (signoff-l5's layout, round 1), so they are cleared before each call and
# the router finds them again.
proc clear_access_points {} {
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

proc markers {report} {
  if {![file readable $report]} {
    error "the router wrote no marker report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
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
