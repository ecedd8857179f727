# Hand-off views of the routed block at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints with this corner's derates
set ::env(SIGNOFF_ROLE) $view_corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The model would count the port driver into every arc, and the integrator's
# own driver is timed at the top, so ports are driven ideally here
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ric_$view_corner $views/ric_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ric.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/ric.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/ric.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/ric.gds
}
