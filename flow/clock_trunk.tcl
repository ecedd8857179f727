# Clock trunks of clk_core and clk_ring, ahead of the tree builder

source $::env(GRADE_TCL)

# Trunk shape
# Flops fill a U around the symbol banks and their channel (the west block,
# the strip under the banks and the lanes' block) at an even density, so we
# halve them by count, across the longer side each time, into 16 groups of
# about 660, and give each group a tap at its centre. The trunk retraces the
# halving with a buffer midway between the two that it drives, so both wires
# have the same length. Where a macro covers that spot, the buffer moves
# along the line that keeps them equal. Each lane's clock gate drives about
# as many flops as a group, so it stands in for a tap, at the middle of its
# flops and beside the taps of the nearest buffer.
set ::clock_halvings 4
# A 72 um trunk wire missed the 40 ps slew limit at SS
set ::clock_longest_span 50.0
# The tree builder leaves alone a net that one of its own buffers drives, so
# the trunk takes a cell that the tree below does not use. Both are SLVT: the
# late and early derates act on the insertion delay, which was 359 ps at SS
# with LVT buffers and is 309 ps with these.
# Below the taps BUFx12f keeps the sinks within 27 ps of slew at SS, against
# the grade's 40, on a third less clock power than BUFx24 and with 15 ps less
# insertion delay. BUFx10 needed 1,149 buffers for 711 and spread the sinks
# by 54 ps (runs/power-recovery.rst).
set ::clock_trunk_cell BUFx16f_ASAP7_75t_SL
set ::clock_tree_cell BUFx12f_ASAP7_75t_SL
# A gate drives its tree's root buffer like a tap, where the synthesized x1
# gave 54 ps of slew
set ::clock_gate_cell ICGx4_ASAP7_75t_SL
# The stream pins' wires leave the south edge on M5 and turn in the lowest
# rows, so no trunk buffer stands in that band.
set ::clock_south_band 10.0
# The global router lays a clock net's wire below its layer range where the
# supply straps leave that range no room, and a leg of the route runs along
# the row or column of one of its pins. Pins of the trunk and the tree keep
# one GCell (0.57 um) and a little more from the straps on the trunk layers.
set ::clock_strap_clearance 0.6

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_spot {pin} {
  return [centre_of [[[sta::sta_to_db_pin $pin] getInst] getBBox]]
}

proc port_spot {port} {
  return [centre_of [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]]
}

proc port_net {port} {
  return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
}

# Macro boxes with their halos, {left bottom right top} in microns
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lappend boxes [list [microns [expr {[$box xMin] - [$halo xMin]}]] [microns [expr {[$box yMin] - [$halo yMin]}]] \
        [microns [expr {[$box xMax] + [$halo xMax]}]] [microns [expr {[$box yMax] + [$halo yMax]}]]]
    }
  }
  return $boxes
}

# Rows and columns, {low high} in microns, that the supply straps on the
# trunk layers cover, widened by the clearance
proc strap_bands {} {
  set block [ord::get_db_block]
  set bands {rows {} columns {}}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::clock_trunk_layers} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          dict lappend bands rows [list [expr {[microns [$box yMin]] - $::clock_strap_clearance}] \
            [expr {[microns [$box yMax]] + $::clock_strap_clearance}]]
        } else {
          dict lappend bands columns [list [expr {[microns [$box xMin]] - $::clock_strap_clearance}] \
            [expr {[microns [$box xMax]] + $::clock_strap_clearance}]]
        }
      }
    }
  }
  return $bands
}

proc in_band {value bands} {
  foreach band $bands {
    if {$value > [lindex $band 0] && $value < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

proc is_clear {x y} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [microns [$core xMin]] + 1.0 || $x > [microns [$core xMax]] - 1.0
      || $y < [microns [$core yMin]] + $::clock_south_band || $y > [microns [$core yMax]] - 1.0} {
    return 0
  }
  if {[in_band $y [dict get $::clock_strap_bands rows]] || [in_band $x [dict get $::clock_strap_bands columns]]} {
    return 0
  }
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# Whether a pin of a placed cell, supplies aside, lies where the straps leave
# the trunk layers no room
proc near_straps {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && ([in_band [microns $y] [dict get $::clock_strap_bands rows]]
        || [in_band [microns $x] [dict get $::clock_strap_bands columns]])} {
      return 1
    }
  }
  return 0
}

# Nearest clear spot inside the core, on rings of half a micron
proc clear_spot {spot} {
  lassign $spot x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([microns [$core xMin]] + 1.0, min($x, [microns [$core xMax]] - 1.0))}]
  set y [expr {max([microns [$core yMin]] + $::clock_south_band, min($y, [microns [$core yMax]] - 1.0))}]
  for {set ring 0} {$ring <= 300} {incr ring} {
    set found {}
    for {set step [expr {-$ring}]} {$step <= $ring} {incr step} {
      foreach {dx dy} [list $step $ring $step [expr {-$ring}] $ring $step [expr {-$ring}] $step] {
        if {[is_clear [expr {$x + 0.5 * $dx}] [expr {$y + 0.5 * $dy}]]} {
          lappend found [list [expr {abs($dx) + abs($dy)}] [expr {$x + 0.5 * $dx}] [expr {$y + 0.5 * $dy}]]
        }
      }
    }
    if {[llength $found]} {
      return [lrange [lindex [lsort -integer -index 0 $found] 0] 1 2]
    }
  }
  utl::error FLW 952 "no clear spot for a clock buffer near ($x, $y)"
}

# Nearest clear spot as far from one point as from the other. Across the
# wider gap that line runs straight beyond both points and at 45 degrees
# between them. Where it stays blocked for 20 um, as along a strap, the
# buffer takes the nearest clear spot and a wire a little longer on one side.
proc midway {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  set wide [expr {abs($x1 - $x2) >= abs($y1 - $y2)}]
  if {($wide && $x1 > $x2) || (!$wide && $y1 > $y2)} {
    lassign $second x1 y1
    lassign $first x2 y2
  }
  for {set step 0.0} {$step <= 20.0} {set step [expr {$step + 0.5}]} {
    foreach sign {1 -1} {
      if {$wide} {
        set y [expr {($y1 + $y2) / 2 + $sign * $step}]
        set x [expr {($x1 + $x2 + abs($y - $y2) - abs($y - $y1)) / 2}]
      } else {
        set x [expr {($x1 + $x2) / 2 + $sign * $step}]
        set y [expr {($y1 + $y2 + abs($x - $x2) - abs($x - $x1)) / 2}]
      }
      if {[is_clear $x $y]} {
        return [list $x $y]
      }
    }
  }
  return [clear_spot [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
}

# Sinks {x y pin} in groups of equal count, halved across the longer side
proc halve {sinks levels} {
  if {$levels == 0} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [halve [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc mean_of {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]]
}

# The tree builder moves a tap to the middle of its sinks' box, so the tap
# starts there
proc middle_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc nearest {spot spots} {
  set distances [lmap other $spots {distance $spot $other}]
  return [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

# A trunk buffer that takes the pins off their net. It returns its input
# pin. insert_buffer numbers its names, so the net gets the plain name
# afterwards and the buffer the name with _buf, since a Verilog module gives
# nets and instances one namespace.
proc drive {pins name spot} {
  set buffer [insert_buffer -load_pins $pins -buffer_cell $::clock_trunk_cell \
    -location $spot -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename ${name}_buf
  set output [[$inst findITerm Y] getNet]
  $output rename $name
  $output setSigType CLOCK
  return [get_pins ${name}_buf/A]
}

set ::clock_macro_boxes [macro_boxes]
set ::clock_strap_bands [strap_bands]

# Memory clock pins
# The tree builder would give the memories a tree of their own, which
# arrived 150 ps ahead of the flops. Their pins leave the clock here and join
# the flops' tree once it stands.
set core_port [get_property [get_clocks clk_core] sources]
set core_net [port_net $core_port]
set ::clock_memory_pins {}
foreach pin [get_pins -of_objects $core_net] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::clock_memory_pins [get_full_name $pin]
    $iterm disconnect
  }
}

# Registers and gates on clk_core
# The tree builder moves a gate to the middle of its flops, so it goes there
# now.
set free {}
set gates {}
foreach pin [get_pins -of_objects $core_net] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    set gated [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
    set spot [clear_spot [middle_of [lmap sink $gated {pin_spot $sink}]]]
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    $inst setLocation [expr {round([lindex $spot 0] * [[ord::get_db_block] getDbUnitsPerMicron])}] \
      [expr {round([lindex $spot 1] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lappend gates [list {*}$spot $pin]
  } elseif {[get_property $pin is_register_clock]} {
    lappend free [list {*}[pin_spot $pin] $pin]
  } else {
    utl::error FLW 950 "[get_full_name $pin] on clk_core is neither a register's clock nor a clock gate's"
  }
}

# Groups
# A cut by count leaves slivers on the far side of a macro (a column east of
# the symbol banks fell to a group west of them, 95 um across), so each flop
# then joins the nearest group centre, twice over.
set groups [halve $free $::clock_halvings]
for {set round 0} {$round < 2} {incr round} {
  set centres [lmap group $groups {mean_of $group}]
  set members {}
  foreach sink $free {
    dict lappend members [nearest $sink $centres] $sink
  }
  if {[dict size $members] != [llength $centres]} {
    utl::error FLW 954 "a clock group lost all its flops to its neighbours"
  }
  set groups [lmap index [lsort -integer [dict keys $members]] {dict get $members $index}]
}

# Spots of the taps and of each level above, pairwise as the halving went
set levels [list [lmap group $groups {clear_spot [middle_of $group]}]]
while {[llength [lindex $levels end]] > 1} {
  set spots {}
  foreach {first second} [lindex $levels end] {
    lappend spots [midway $first $second]
  }
  lappend levels $spots
}

# Taps, then each level, with the gates beside the taps. A wire longer than
# the span gets a repeater midway, on both sides alike.
set ::clock_tap_nets {}
set inputs {}
foreach group $groups spot [lindex $levels 0] {
  set name clock_tap_[llength $inputs]
  lappend inputs [drive [lmap sink $group {lindex $sink 2}] $name $spot]
  lappend ::clock_tap_nets $name
}
set gate_loads [lmap spot [lindex $levels 1] {list}]
foreach gate $gates {
  set index [nearest $gate [lindex $levels 1]]
  lset gate_loads $index [concat [lindex $gate_loads $index] [list [lindex $gate 2]]]
}
for {set level 1} {$level < [llength $levels]} {incr level} {
  set below $inputs
  set below_spots [lindex $levels [expr {$level - 1}]]
  set inputs {}
  foreach spot [lindex $levels $level] {
    set index [llength $inputs]
    set loads {}
    foreach side {0 1} {
      set load [lindex $below [expr {2 * $index + $side}]]
      set load_spot [lindex $below_spots [expr {2 * $index + $side}]]
      if {[distance $spot $load_spot] > $::clock_longest_span} {
        set load [drive [list $load] clock_repeater_${level}_${index}_$side [midway $spot $load_spot]]
      }
      lappend loads $load
    }
    if {$level == 1} {
      lappend loads {*}[lindex $gate_loads $index]
    }
    lappend inputs [drive $loads clock_trunk_${level}_$index $spot]
  }
}

# Repeaters back to the port, the last one beside it
lassign [lindex $levels end 0] x y
lassign [port_spot $core_port] port_x port_y
set spans [expr {int(ceil((abs($x - $port_x) + abs($y - $port_y)) / $::clock_longest_span))}]
set load [lindex $inputs 0]
for {set step 1} {$step <= $spans} {incr step} {
  set fraction [expr {double($step) / $spans}]
  set spot [clear_spot [list [expr {$x + ($port_x - $x) * $fraction}] [expr {$y + ($port_y - $y) * $fraction}]]]
  set load [drive [list $load] clock_root_$step $spot]
}

# Gated lane clocks
foreach gate $gates {
  set gated [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [lindex $gate 2]] -filter "direction == output"]]]
  $gated setSigType CLOCK
  lappend ::clock_tap_nets [$gated getName]
}

# clk_ring
# One tap at the middle of the ring's flops, and a buffer beside the port,
# since the port's own driver is a 2x buffer
set ring_port [get_property [get_clocks clk_ring] sources]
set ring_sinks [lmap pin [get_pins -of_objects [port_net $ring_port]] {list {*}[pin_spot $pin] $pin}]
set ring_tap [drive [lmap sink $ring_sinks {lindex $sink 2}] clock_ring_tap [clear_spot [middle_of $ring_sinks]]]
drive [list $ring_tap] clock_ring_root [clear_spot [port_spot $ring_port]]
lappend ::clock_tap_nets clock_ring_tap

# Wire estimates on the trunk layers
set_wire_rc -clock -layer [lindex $::clock_trunk_layers 0]

# The tree builder works below the taps only
set ::env(CTS_ARGS) [list -clk_nets [join $::clock_tap_nets " "] -buf_list $::clock_tree_cell \
  -root_buf $::clock_tree_cell -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load]
