# Procedures shared by the trunk route before the signals (trunk_route.tcl),
# the hold of its wiring while the signals route (trunk_hold_pre.tcl and
# trunk_hold_post.tcl) and the trunk ECO (trunk_eco.tcl). They read these
# globals: ::block, ::tech, ::die, ::reach_x, ::reach_y, ::gap, ::patch,
# ::low_layers and ::check, and keep held nets in ::held.

if {![info exists ::held]} {
  set ::held {}
}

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

# Windows: each pin's box grown by the reach, pairs of one net cut apart
proc pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc net_windows {net {nest 0}} {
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
      # With nest set, a pin that lies within the other's reach keeps only
      # the part of its window inside the other's: a hop between the two
      # then lies within one pin's reach, as the check allows, and cells
      # that abut need not climb to M6 to meet.
      if {$nest} {
        set inner ""
        if {$qx1 >= $px1 - $::reach_x && $qx2 <= $px2 + $::reach_x && $qy1 >= $py1 - $::reach_y && $qy2 <= $py2 + $::reach_y} {
          set inner $b
          set outer $a
        } elseif {$px1 >= $qx1 - $::reach_x && $px2 <= $qx2 + $::reach_x && $py1 >= $qy1 - $::reach_y && $py2 <= $qy2 + $::reach_y} {
          set inner $a
          set outer $b
        }
        if {$inner ne ""} {
          lassign [lindex $windows $inner] ix1 iy1 ix2 iy2
          lassign [lindex $windows $outer] ox1 oy1 ox2 oy2
          lset windows $inner [list [expr {max($ix1, $ox1)}] [expr {max($iy1, $oy1)}] [expr {min($ix2, $ox2)}] [expr {min($iy2, $oy2)}]]
          continue
        }
      }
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

# Holding a net: its wiring set aside, a copy of its shapes as fixed special
# wiring. Wires run between points with half their width beyond each end.
# A patch (the router's minimum-area fill) hangs from a point by offsets that
# the decoder gives Tcl no way to read, so it is held as a square of 0.1 um
# either side of that point, larger than any patch the router writes here.
# A net with a non-default rule keeps that rule's spacing against the
# signals: the router sees only the deck's spacing to special wiring, so on
# M2 and up each held shape, a via's metal too, grows by the rule's spacing
# less the layer's. M1 never grows, since the neighbours' pins lie there.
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

proc ndr_extra {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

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
          set half [expr {[wire_width $net $layer] / 2 + [ndr_extra $net $layer]}]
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
        lassign $last x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL"} {
            continue
          }
          set extra [ndr_extra $net $box_layer]
          if {$extra > 0} {
            odb::dbSBox_create $swire $box_layer [expr {$x + [$box xMin] - $extra}] [expr {$y + [$box yMin] - $extra}] \
              [expr {$x + [$box xMax] + $extra}] [expr {$y + [$box yMax] + $extra}] NONE
          }
        }
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {$last eq ""} {
          error "a patch of [$net getName] has no point to stand on"
        }
        lassign $last x y
        set size [expr {$::patch + [ndr_extra $net $layer]}]
        odb::dbSBox_create $swire $layer [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}] NONE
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

# Blocks on M2 to M5 over the union of the given areas (the die where none
# is given) outside the windows, as disjoint vertical strips. The router
# prepares every block that meets a worker's box, so overlapping blocks cost
# time in every pass. They count as minimum-width metal for spacing.
proc block_outside {windows {areas {}}} {
  if {![llength $areas]} {
    set areas [list [list [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]]]
  }
  set xs {}
  foreach box [concat $areas $windows] {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set areas [lsort -integer -index 0 $areas]
  set windows [lsort -integer -index 0 $windows]
  # a strip that continues one ending at its left edge with the same span
  # widens it
  set ::strips {}
  proc add_strip {x1 y1 x2 y2} {
    set key "$x1 $y1 $y2"
    if {[dict exists $::strips $key]} {
      set rect [dict get $::strips $key]
      dict unset ::strips $key
      lset rect 2 $x2
    } else {
      set rect [list $x1 $y1 $x2 $y2]
    }
    dict set ::strips "$x2 $y1 $y2" $rect
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    # covered spans of the strip, then the windows cut out of them
    set covered {}
    foreach box $areas {
      if {[lindex $box 0] > $x1} {
        break
      }
      if {[lindex $box 2] >= $x2} {
        lappend covered [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set cuts {}
    foreach box $windows {
      if {[lindex $box 0] > $x1} {
        break
      }
      if {[lindex $box 2] >= $x2} {
        lappend cuts [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    set cuts [lsort -integer -index 0 $cuts]
    foreach span $merged {
      lassign $span y top
      foreach cut $cuts {
        lassign $cut low high
        if {$high <= $y || $low >= $top} {
          continue
        }
        if {$low > $y} {
          add_strip $x1 $y $x2 $low
        }
        set y [expr {max($y, $high)}]
      }
      if {$y < $top} {
        add_strip $x1 $y $x2 $top
      }
    }
  }
  set rects [dict values $::strips]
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
