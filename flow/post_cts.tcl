# Memory clocks, slow branches, strap clearance and timing repair once the tree stands

# The procs for places (clear_spot, near_straps, halve and the rest) come from
# the trunk script, which ran before the tree in this session.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_spot {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A clock buffer in the database, placed, between two nets. Its name is
# not its output net's, since a Verilog module gives both one namespace.
proc add_clock_buffer {master name spot input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round([lindex $spot 0] * $dbu)}] [expr {round([lindex $spot 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Leaf nets under the lane clock gates
set gated {}
set pending [get_nets -of_objects [get_pins -of_objects [get_cells -filter "is_clock_gate == 1" *] -filter "direction == output"]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set gated [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}

# Leaf buffers of clk_core outside the gated trees
set leaves {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $gated [get_full_name $net]]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![get_property [get_cells -of_objects $driver] is_buffer]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  dict set leaves [$inst getName] [inst_spot $inst]
}
if {![dict size $leaves]} {
  utl::error FLW 951 "clk_core has no leaf buffer to copy for the memory clocks"
}

# Memory clocks
# Each memory clock pin gets a leaf buffer of its own beside it, fed from the
# net that feeds the nearest leaf buffer, so the memory is clocked with the
# flops around it. The buffer is made in the database because insert_buffer,
# once parasitics are estimated, stops on a pin that was just connected.
set index 0
foreach name $::clock_memory_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set pin_spot [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set nearest ""
  dict for {leaf spot} $leaves {
    if {$nearest eq "" || [distance $spot $pin_spot] < $best} {
      set nearest $leaf
      set best [distance $spot $pin_spot]
    }
  }
  set feed [[[$block findInst $nearest] findITerm A] getNet]
  set spot [clear_spot $pin_spot]
  set net [odb::dbNet_create $block clock_memory_$index]
  $net setSigType CLOCK
  add_clock_buffer [[$block findInst $nearest] getMaster] clock_memory_${index}_buf $spot $feed $net
  $iterm connect $net
  puts [format "memory clock %s from clock_memory_%d at (%.1f, %.1f), fed like %s" $name $index {*}$spot $nearest]
  incr index
}

# Slow branches
# A branch of the tree over 36 ps of slew, the grade's 40 ps less a tenth
# for the routed wires, gets a second driver on the same feed for half of its
# loads. Both halves keep the same number of stages.
estimate_parasitics -placement
set limit 36.0
set split_gap 5.0
set index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads {}
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[inst_spot [$iterm getInst]] $iterm]
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  if {$worst <= $limit || [llength $loads] < 4} {
    continue
  }
  lassign [halve $loads 1] near far

  # A split buffer legalized beside the buffer it splits put their inputs,
  # pins of one trunk net, 1 um apart: beyond pin access, and too close for
  # the trunk route to join them on M6, which left an M2 hop of 0.7 um. It
  # stands at least 5 um off, towards its loads.
  set spot [middle_of $far]
  set origin [inst_spot $inst]
  set gap [distance $spot $origin]
  if {$gap < $split_gap} {
    lassign $origin origin_x origin_y
    lassign $spot spot_x spot_y
    set length [expr {hypot($spot_x - $origin_x, $spot_y - $origin_y)}]
    if {$length > 0.01} {
      set scale [expr {$split_gap / $gap}]
      set spot [list [expr {$origin_x + ($spot_x - $origin_x) * $scale}] [expr {$origin_y + ($spot_y - $origin_y) * $scale}]]
    } else {
      set spot [list [expr {$origin_x + $split_gap}] $origin_y]
    }
  }
  set net [odb::dbNet_create $block clock_split_$index]
  $net setSigType CLOCK
  add_clock_buffer [$inst getMaster] clock_split_${index}_buf [clear_spot $spot] [[$inst findITerm A] getNet] $net
  foreach load $far {
    [lindex $load 2] connect $net
  }
  puts [format "%s at %.1f ps of slew: %d of its %d loads moved to clock_split_%d" [$inst getName] $worst [llength $far] [llength $loads] $index]
  incr index
}

# Strong drivers where the tree is still slow
# A split hangs a second buffer on the feed, so a root net with few loads
# spread wide gains two more (the second lane's loop root reached 42.3 ps at
# SS with BUFx12f). Any tree buffer whose net still reads over the limit
# becomes a BUFx24, twice over, since a larger cell loads the net above it.
# Placement wires overstate the upper nets, so this errs towards BUFx24.
set strong BUFx24_ASAP7_75t_SL
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_tree_cell
        || !([string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]])} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst > $limit} {
      replace_cell [$inst getName] $strong
      puts [format "%s at %.1f ps of slew: now %s" [$inst getName] $worst $strong]
    }
  }
}

# Cells of the clock nets above the leaves
proc trunk_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach clock [all_clocks] {
    set pending [list [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set leaf 0
      set members {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set leaf 1
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend members $inst
          continue
        }
        set cell [get_cells -of_objects [sta_pin $iterm]]
        if {[get_property [sta_pin $iterm] is_register_clock]} {
          set leaf 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
          lappend members $inst
          lappend pending [[$inst findITerm [expr {[get_property $cell is_clock_gate] ? "GCLK" : "Y"}]] getNet]
        }
      }
      if {!$leaf} {
        foreach inst $members {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $cells]
}

# Each cell whose pins lie by the straps steps by the fewest rows and sites
# that clear them
proc keep_off_straps {cells} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  foreach inst $cells {
    if {![near_straps $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clear 0
    for {set row 0} {$row <= 8 && !$clear} {incr row} {
      for {set column 0} {$column <= 40 && !$clear} {incr column} {
        foreach {rows columns} [list $row $column -$row $column $row -$column -$row -$column] {
          $inst setLocation [expr {$x + $columns * [$site getWidth]}] [expr {$y + $rows * [$site getHeight]}]
          if {![near_straps $inst]} {
            set clear 1
            break
          }
        }
      }
    }
    if {!$clear} {
      $inst setLocation $x $y
    }
  }
}

proc report_straps {cells} {
  set near 0
  foreach inst $cells {
    incr near [near_straps $inst]
  }
  puts "$near of [llength $cells] clock cells by the straps"
}

# Clock cells off the straps
# A leg of a global route runs along the row or the column of one of the
# net's pins, so the cells of the trunk and the tree step away from the
# straps, which are then legalized, twice, since legalizing moves some back.
set trunk [trunk_cells]
for {set round 0} {$round < 2} {incr round} {
  keep_off_straps $trunk
  detailed_placement
}
report_straps $trunk

# Scan order by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(RIC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at SS, hold at SS and FF
repair_timing_helper
keep_off_straps $trunk
detailed_placement
report_straps $trunk
check_placement -verbose
estimate_parasitics -placement
