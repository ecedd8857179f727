# Slew ECO on the finished block: faster flavours for the drivers of slow nets

# Repair at global routing works on estimated parasitics, and a few nets
# still end over the 80 ps limit once extracted. A driver of the same cell in
# a faster flavour has the same footprint and pins, so it needs no routing.
# The target leaves 5% for the difference between this extraction and
# sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set limit 80.0
set target [expr {0.95 * $limit}]
set faster {R L L SL}

# Pins over the target, from the timer's own report
proc slow_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Drivers of the nets over the target, each stepped once a round
set_max_transition $target [current_design]
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set pins [slow_pins]
  puts [format "slew ECO round %d: %d pins over %.1f ps" $round [dict size $pins] $target]
  set drivers {}
  dict for {pin slew} $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set changed 0
  dict for {name slew} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> stem flavour] || ![dict exists $faster $flavour]} {
      puts [format "  %s (%s) at %.1f ps has no faster flavour" $name $master_name $slew]
      continue
    }
    set master [$db findMaster $stem[dict get $faster $flavour]]
    if {$master eq "NULL"} {
      puts [format "  %s at %.1f ps: no %s" $name $slew $stem[dict get $faster $flavour]]
      continue
    }
    $inst swapMaster $master
    puts [format "  %s at %.1f ps: %s to %s" $name $slew $master_name [$master getName]]
    incr changed
  }
  incr swapped $changed
  if {!$changed} {
    break
  }
}
puts "slew ECO: $swapped drivers swapped"

# The finished views again, as the final report writes them
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
