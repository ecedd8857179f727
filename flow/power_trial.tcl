# Power of a trial database at TT, on the workload activity of a sign-off run

proc fail {message} {
  puts "POWER TRIAL: FAIL, $message"
  exit 1
}

foreach name {CHECK_DESIGN TRIAL_SIGNOFF TC_NLDM_LIB_FILES ADDITIONAL_LIBS LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set activity $::env(TRIAL_SIGNOFF)/activity/activity.tcl
set ports $::env(TRIAL_SIGNOFF)/power/ports.sdc
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
}
foreach path [concat [list $::env(CHECK_DESIGN) $activity $ports] $spef] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# Libraries, layout and parasitics
if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CHECK_DESIGN)
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Workload
# The activity is set pin by pin from the sign-off run's simulation. Cells
# that the trial added or renamed get theirs by propagation from their inputs.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

# Power by group, in mW
proc group_of {name cell} {
  if {[string match fake* $cell]} {
    return memories
  }
  if {[string match ICG* $cell] || [regexp {^(clkbuf_|clock_)} $name]} {
    return clock
  }
  if {[regexp {^(hold|wire|load_slew|input|output|split|rebuffer|max_cap|max_length)[0-9]+$} $name -> kind]} {
    return repair_$kind
  }
  if {[string match *DF* $cell] || [string match SDF* $cell]} {
    return registers
  }
  return logic
}
array set power {}
array set count {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set group [group_of $name $cell]
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set power($group) [expr {[info exists power($group)] ? $power($group) + $total : $total}]
  incr count($group)
}
set sum 0.0
puts [format "%-18s %7s %9s" group cells mW]
foreach group [lsort [array names power]] {
  puts [format "%-18s %7d %9.3f" $group $count($group) [expr {$power($group) * 1e3}]]
  set sum [expr {$sum + $power($group)}]
}
puts [format "%-18s %7s %9.3f" total "" [expr {$sum * 1e3}]]
puts "POWER TRIAL: [expr {$spef eq "" ? "wires estimated from the placement" : [file tail $spef]}]"
exit 0
