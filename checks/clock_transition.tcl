# Clock transition limit of the constraints, and the clock slews it bounds

proc fail {message} {
  puts "CLOCK TRANSITION CHECK: FAIL, $message"
  exit 1
}

# The specification's limit on clock nets, in ps
set limit 40.0
set clocks {clk_core clk_ring}

# Corner
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set role $::env(SIGNOFF_ROLE)
} else {
  set role slow
}
switch -- $role {
  slow {
    set libraries SLOW_LIB_FILES
  }
  fast {
    set libraries FAST_LIB_FILES
  }
  default {
    fail "corner role $role is neither slow nor fast"
  }
}

# Inputs
foreach name [list CHECK_DESIGN CHECK_SDC $libraries] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && [string trim $::env(CHECK_SPEF)] ne ""} {
  set spef $::env(CHECK_SPEF)
}
set estimate [expr {$spef eq "" && [info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]
foreach path [concat [list $::env(CHECK_DESIGN) $::env(CHECK_SDC)] $spef $::env($libraries)] {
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
if {$spef ne ""} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line] || [llength $line] != 2} {
    fail "$spef has no divider line"
  }
  sta::set_path_divider [lindex $line 1]
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    fail "$spef not read: $message"
  }
}

if {$estimate} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Sign-off sets no GRADE_TCL, so the SDC reads the grade script beside it
unset -nocomplain ::env(GRADE_TCL)
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) not read: $message"
}
set_propagated_clock [all_clocks]

# Limits as the timer holds them
# Its slew checks leave -clock_path limits out (a clock pin shows the design's
# 80 ps even under a 10 ps clock limit), so the limits are read back from the
# constraints the timer writes.
close [file tempfile written clock_transition.sdc]
if {[catch {write_sdc -no_timestamp $written} message]} {
  fail "constraints not written back: $message"
}
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
file delete $written

set misses 0
foreach clock $clocks {
  set found {}
  foreach line $lines {
    if {[regexp {^set_max_transition\s+(?:-(?:rise|fall)\s+)?-clock_path\s+(?:-(?:rise|fall)\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\s\}\]]+)\}?\]} $line -> value name]
        && $name eq $clock} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    puts "MISS $clock has no clock-path transition limit"
    incr misses
    continue
  }
  set loosest [tcl::mathfunc::max {*}$found]
  if {$loosest > $limit + 1e-6} {
    puts [format "MISS %s clock-path transition limit %.1f ps, over %.1f" $clock $loosest $limit]
    incr misses
  } else {
    puts [format "ok   %s clock-path transition limit %.1f ps" $clock $loosest]
  }
}

# Slews at the sinks, with the layout's parasitics
if {$spef eq "" && !$estimate} {
  puts "clock slews not measured: no parasitics given"
} else {
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {[get_property $pin $property] * 1.0}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    incr count
  }
  if {!$count} {
    fail "no register clock pin to measure"
  }
  if {$worst > $limit} {
    puts [format "MISS clock slew %.1f ps at %s, over %.1f" $worst $worst_pin $limit]
    incr misses
  } else {
    puts [format "ok   clock slew at most %.1f ps on %d sink pins (%s)%s" $worst $count $worst_pin [expr {$estimate ? ", wires estimated from the placement" : ""}]]
  }

  # The limit holds on every clock net, so every pin of the tree's nets too:
  # root, trunk, tap and tree buffers' inputs and outputs and the clock gates
  set nets [sta::find_all_clk_nets]
  if {![llength $nets]} {
    fail "no clock net found"
  }
  set over {}
  set tree_worst 0.0
  set tree_pin ""
  set tree_count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "pin $name of clock net [$net getName] not found by the timer"
      }
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {max($slew, [get_property $pin $property] * 1.0)}]
      }
      if {$slew > $tree_worst} {
        set tree_worst $slew
        set tree_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin] [$net getName]]
      }
      incr tree_count
    }
  }
  if {!$tree_count} {
    fail "no pin on the clock nets to measure"
  }
  if {[llength $over]} {
    foreach item [lsort -real -decreasing -index 0 $over] {
      puts [format "MISS clock slew %.1f ps at %s on %s, over %.1f" {*}$item $limit]
    }
    incr misses [llength $over]
  } else {
    puts [format "ok   clock slew at most %.1f ps on %d pins of %d clock nets (%s)" $tree_worst $tree_count [llength $nets] $tree_pin]
  }
}

if {$misses} {
  puts "CLOCK TRANSITION CHECK: FAIL on $misses items at the $role corner"
  exit 1
}
puts [format "CLOCK TRANSITION CHECK: clean at the %s corner, %.0f ps on %s" $role $limit [join $clocks " and "]]
exit 0
