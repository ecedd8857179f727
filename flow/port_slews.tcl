# Slew at the first cell of each input port, on an extraction of the filled
# database, for the route ECO (route_eco.tcl). It runs in a session of its
# own because the extraction rewrites the wiring's encoding in the database,
# after which the detailed router read about a million violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# The timer takes the extraction through a SPEF file, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_1_eco.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [[$iterm getInst] getName]
    set pin [get_pins $inst/[[$iterm getMTerm] getName]]
    puts [format "port slew: %s %s %s %.3f" [$bterm getName] $inst [get_full_name $pin] [get_property $pin slew_max]]
  }
}
puts "port slews: done"
