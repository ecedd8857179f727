# Clock nets above the leaves stay on the trunk layers, apart from pin access

# Pin access is any wire or via below the trunk layers that lies wholly
# within 5 um of one of the net's pins. That holds a cell pin's via stack
# with the steps it takes around the supply straps (the widest seen in our
# routed clock nets was 3.9 um, by an M7 strap pair) and the hop from a clock
# port across the die's 1.94 um margin to the buffer beside it. Any low run
# longer than about 10 um is caught wherever it lies.
set pin_reach 5.0
set clocks {clk_core clk_ring}

proc fail {message} {
  puts "TRUNK CHECK: FAIL, $message"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Inputs: the routed design, the grade script with the trunk layers and the
# kit's Liberty, from a make run in the flow's environment
foreach name {CHECK_DESIGN GRADE_TCL LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CHECK_DESIGN) $::env(GRADE_TCL) $::env(LIB_FILES)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
if {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach path $::env(LIB_FILES) {
  if {[catch {read_liberty $path} message]} {
    fail "$path not read: $message"
  }
}
if {[catch {read_db $::env(CHECK_DESIGN)} message]} {
  fail "$::env(CHECK_DESIGN) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DESIGN) holds no design"
}
set tech [[ord::get_db] getTech]

source $::env(GRADE_TCL)
if {![info exists ::clock_trunk_layers] || ![llength $::clock_trunk_layers]} {
  fail "the grade script names no trunk layers"
}
set lowest ""
foreach name $::clock_trunk_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    fail "trunk layer $name is not a routing layer of the kit"
  }
  if {$lowest eq "" || [$layer getRoutingLevel] < $lowest} {
    set lowest [$layer getRoutingLevel]
  }
}

# Clock nets from each port through buffers, inverters and clock gates. A net
# that reaches a register's or a macro's clock pin is a leaf.
set non_leaf {}
set leaves 0
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $clock or its net is missing"
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_cells [$inst getName]]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
        set leaf 1
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        fail "[$inst getName] ([[$inst getMaster] getName]) takes $clock on [[$iterm getMTerm] getName] and is neither a clock tree cell nor a sink"
      }
    }
    if {$leaf} {
      incr leaves
    } else {
      dict set non_leaf [$net getName] $clock
    }
  }
}
if {![dict size $non_leaf]} {
  fail "no clock net above the leaves, so there is no tree to judge"
}

# Boxes of the net's pins, grown by the reach
proc reach_boxes {net} {
  set reach [expr {int(round($::pin_reach * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc within {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
      return 1
    }
  }
  return 0
}

# Wires and vias of each net, as {kind layer_level layer_name x1 y1 x2 y2},
# vias by their lower metal. A patch, the router's small fill for minimum
# area, is taken at the point it hangs from, since the decoder gives Tcl no
# corners for it.
proc shapes_of {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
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
      if {$last ne ""} {
        lappend shapes [list wire [$layer getRoutingLevel] [$layer getName] {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      if {$last eq ""} {
        fail "a via of [[$wire getNet] getName] has no point to stand on"
      }
      lappend shapes [list via [$bottom getRoutingLevel] [$via getName] {*}$last {*}$last]
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$last eq ""} {
        fail "a patch of [[$wire getNet] getName] has no point to stand on"
      }
      lappend shapes [list patch [$layer getRoutingLevel] [$layer getName] {*}$last {*}$last]
    }
  }
  return $shapes
}

# Judge every shape
set offending 0
set access 0
set trunk_length 0.0
set counts {}
dict for {name clock} $non_leaf {
  dict incr counts $clock
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name of $clock has no routing"
  }
  set boxes [reach_boxes $net]
  foreach shape [shapes_of $wire] {
    lassign $shape kind level layer x1 y1 x2 y2
    if {$level >= $lowest} {
      if {$kind eq "wire"} {
        set trunk_length [expr {$trunk_length + [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]}]
      }
      continue
    }
    if {[within $boxes $x1 $y1 $x2 $y2]} {
      incr access
      continue
    }
    incr offending
    puts [format "low  %s (%s): %s on %s, %.3f um, from (%.3f, %.3f) to (%.3f, %.3f)" $name $clock $kind $layer \
      [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  }
}

set summary [join [lmap {clock count} $counts {string cat "$count of $clock"}] ", "]
if {$offending} {
  fail "wires or vias below [join $::clock_trunk_layers -] beyond pin access: $offending, on the [dict size $non_leaf] clock nets above the leaves ($summary)"
}
puts [format "TRUNK CHECK: clean, %d clock nets above the leaves (%s) with %.1f um on %s and %d pin-access shapes below within %.1f um of a pin, %d leaf nets" \
  [dict size $non_leaf] $summary $trunk_length [join $::clock_trunk_layers -] $access $pin_reach $leaves]
exit 0
