# Trunk keep-out: no other cell's pin next to a pin on a clock net above the
# leaves, before global routing and the trunk route (trunk_route.tcl)
#
# The trunk route lays each trunk pin's via stack and its M2 to M5 pieces
# before the signals route, and the signals' route then holds them. On
# signoff-l5's global route, with the trunks routed so and held, 346 of the
# router's 361 markers named a held trunk, and 345 of those lay at the pin
# of the signal they named (runs/trunk-keepout.rst). Every such pin
# belonged to a cell in the trunk cell's own row or in the row just above or
# below, within 0.101 um in x and 0.133 um in y of the trunk pin; none lay
# two rows away, although 12,179 pins of other cells lie within the check's
# reach there on signoff-l5's clock tree. So the keep-out spans the trunk pin's own row and one row either
# side, and clears 0.216 um in x either side of the pin: four sites, twice
# the farthest conflict seen, rounded up to the site grid. On the own row
# it lies outside the trunk cell, on the rows beside it over the whole run.
#
# The keep-out is made of hard placement blockages, each bound to its trunk
# cell, on the parts of those row runs that no fixed cell and no other trunk
# cell covers. The trunk cells are locked, so that legalisation here and in
# the repair that follows keeps them where their keep-outs are, and the
# other cells are legalised out of the blockages. trunk_hold_post.tcl takes
# the blockages away and unlocks the trunk cells once the signals are
# routed, so that fill closes the gaps.

source [file join [file dirname [info script]] clock_walk.tcl]

set clear_sites 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    error "trunk keep-out: the database already holds blockages bound to cells"
  }
}

# Rows, of one height and one site, counted from the lowest; a row split
# round the memories spans from its leftmost to its rightmost part
set row_list [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box yMin] [$box xMin] [$box xMax] [$box dy] [[$row getSite] getWidth]
}]
lassign [lindex [lsort -integer -index 0 $row_list] 0] y0 - - height site
set spans {}
foreach entry $row_list {
  lassign $entry y left right dy width
  if {$dy != $height || $width != $site || ($y - $y0) % $height} {
    error "trunk keep-out: rows of more than one height, site or grid"
  }
  set r [expr {($y - $y0) / $height}]
  if {[dict exists $spans $r]} {
    lassign [dict get $spans $r] l0 r0
    set left [expr {min($left, $l0)}]
    set right [expr {max($right, $r0)}]
  }
  dict set spans $r [list $left $right]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $spans]] + 1}]
set clear [expr {$clear_sites * $site}]

# Trunk cells and their pins on the nets above the leaves
set names [clock_trunk_nets $block {clk_core clk_ring}]
set cells {}
set pins {}
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set cells [$inst getName] $inst
    set box [$iterm getBBox]
    lappend pins [list $inst [$box xMin] [$box xMax]]
  }
}

# What the blockages leave out on each row: fixed cells and trunk cells.
# Movable cells by row, for the check after legalisation.
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set r [expr {max(0, [expr {([$box yMin] - $y0) / $height}])}]} {$r < $row_count && $r * $height + $y0 < [$box yMax]} {incr r} {
    dict lappend taken $r [list [$box xMin] [$box xMax]]
  }
}

# Row runs of each pin: the own row and one either side, snapped out to the
# site grid of the row
set runs {}
foreach pin $pins {
  lassign $pin inst x1 x2
  set y [lindex [$inst getLocation] 1]
  set index [expr {($y - $y0) / $height}]
  if {($y - $y0) % $height || ![dict exists $spans $index]} {
    error "trunk keep-out: [$inst getName] stands on no row"
  }
  foreach r [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {![dict exists $spans $r]} {
      continue
    }
    lassign [dict get $spans $r] left right
    set a [expr {$left + (($x1 - $clear - $left) / $site) * $site}]
    set b [expr {$left + (($x2 + $clear - $left + $site - 1) / $site) * $site}]
    dict lappend runs $r [list [expr {max($a, $left)}] [expr {min($b, $right)}] $inst]
  }
}

# Each run less what is taken, as one blockage bound to its trunk cell
set made 0
set area 0
foreach r [dict keys $runs] {
  set row_y [expr {$y0 + $r * $height}]
  set top [expr {$row_y + $height}]
  set cuts [lsort -integer -index 0 [expr {[dict exists $taken $r] ? [dict get $taken $r] : {}}]]
  foreach run [dict get $runs $r] {
    lassign $run a b inst
    set pieces [list [list $a $b]]
    foreach cut $cuts {
      lassign $cut c d
      set next {}
      foreach piece $pieces {
        lassign $piece p q
        if {$d <= $p || $c >= $q} {
          lappend next $piece
          continue
        }
        if {$c > $p} {
          lappend next [list $p $c]
        }
        if {$d < $q} {
          lappend next [list $d $q]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece p q
      if {$q - $p < $site} {
        continue
      }
      odb::dbBlockage_create $block $p $row_y $q $top $inst
      incr made
      set area [expr {$area + double($q - $p) * ($top - $row_y)}]
    }
  }
}

# Legalise the other cells out of the keep-outs, trunk cells locked
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
dict for {name inst} $cells {
  if {[$inst isFixed]} {
    error "trunk keep-out: trunk cell $name is fixed already"
  }
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
set moved 0
set distance 0
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  if {$x != $nx || $y != $ny} {
    incr moved
    set distance [expr {$distance + abs($nx - $x) + abs($ny - $y)}]
  }
}

# No cell but the trunk cells may overlap a keep-out
set movable {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend movable [expr {([$box yMin] - $y0) / $height}] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set inside 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set r [expr {([$box yMin] - $y0) / $height}]
  foreach key [list [expr {$r - 1}] $r] {
    if {![dict exists $movable $key]} {
      continue
    }
    foreach cell [dict get $movable $key] {
      lassign $cell a b top
      if {$a < [$box xMax] && [$box xMin] < $b && $top > [$box yMin]} {
        incr inside
      }
    }
  }
}
if {$inside} {
  error "trunk keep-out: $inside cells overlap a keep-out after legalisation"
}
set core [$block getCoreArea]
puts [format "trunk keep-out: %d pins of %d trunk cells on %d nets, %d blockages of %.1f um2 (%.2f%% of the core), %d cells moved, %.1f um on average" \
  [llength $pins] [dict size $cells] [llength $names] $made [expr {$area / $dbu / $dbu}] \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] $moved \
  [expr {$moved ? double($distance) / $moved / $dbu : 0}]]
