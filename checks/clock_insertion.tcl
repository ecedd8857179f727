# Clock insertion delay and skew of the final layout, at one corner

proc fail {message} {
  puts "CLOCK INSERTION: FAIL, $message"
  exit 1
}

# Corner
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set role $::env(SIGNOFF_ROLE)
} else {
  set role slow
}
switch -- $role {
  slow {
    set corner SS
    set libraries SLOW_LIB_FILES
  }
  fast {
    set corner FF
    set libraries FAST_LIB_FILES
  }
  default {
    fail "corner role $role is neither slow nor fast"
  }
}
set clocks {clk_core clk_ring}

# Inputs
# A trial of an unrouted database sets CHECK_ESTIMATE, and its wires are
# estimated from the placement in place of the extracted parasitics
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]
set needed [list CHECK_DESIGN CHECK_SDC $libraries]
if {$estimate} {
  set ::env(CHECK_SPEF) ""
  lappend needed LAYER_PARASITICS_FILE
} else {
  lappend needed CHECK_SPEF
}
foreach name $needed {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat [list $::env(CHECK_DESIGN) $::env(CHECK_SDC)] [lsearch -all -inline -not [list $::env(CHECK_SPEF)] {}] $::env($libraries)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
if {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach library $::env($libraries) {
  if {[catch {read_liberty $library} message]} {
    fail "$library not read: $message"
  }
}
if {[catch {read_db $::env(CHECK_DESIGN)} message]} {
  fail "$::env(CHECK_DESIGN) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DESIGN) holds no design"
}

if {$estimate} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  # The extractor writes '|' as its hierarchy divider, which the reader must be
  # told before it reads the file.
  if {[catch {exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)} line] || [llength $line] != 2} {
    fail "$::env(CHECK_SPEF) has no divider line"
  }
  sta::set_path_divider [lindex $line 1]
  set failed [catch {read_spef $::env(CHECK_SPEF)} message]
  sta::set_path_divider /
  if {$failed} {
    fail "$::env(CHECK_SPEF) not read: $message"
  }
}

# Functional constraints with the grade, as sign-off reads them
unset -nocomplain ::env(GRADE_TCL)
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) not read: $message"
}
set_propagated_clock [all_clocks]

# Arrival of the clock's rising edge at a pin in ps, the latest for max and
# the earliest for min, over both of the pin's edges so that an inverting
# tree is measured too
proc insertion {pin clock min_max} {
  set edge_time [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high]
}

# Sinks of each clock, registers apart from memories
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "register"}]
  foreach clock $clocks {
    if {[insertion $pin $clock max] ne ""} {
      lappend sinks($clock,$kind) $pin
    }
  }
}
foreach clock $clocks {
  if {![info exists sinks($clock,register)]} {
    fail "$clock reaches no register clock pin"
  }
}

# Late arrivals are the ones setup is timed with, early ones hold
puts "clock insertion delay at $corner with the grade's derates, in ps, on [expr {$estimate ? "wires estimated from the placement" : [file tail $::env(CHECK_SPEF)]}]"
puts [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s" clock sinks side count min mean max skew]
foreach clock $clocks {
  foreach {side min_max} {late max early min} {
    set all {}
    foreach kind {register memory} {
      if {![info exists sinks($clock,$kind)]} {
        continue
      }
      set times {}
      foreach pin $sinks($clock,$kind) {
        set time [insertion $pin $clock $min_max]
        if {$time eq ""} {
          fail "no $side arrival of $clock at [get_full_name $pin]"
        }
        lappend times $time
      }
      lassign [summary $times] count low mean high
      puts [format "%-9s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $side $count $low $mean $high [expr {$high - $low}]]
      lappend all {*}$times
    }
    lassign [summary $all] count low mean high
    puts [format "%-9s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock all $side $count $low $mean $high [expr {$high - $low}]]
  }
}

puts "CLOCK INSERTION: measured at $corner"
exit 0
