# Global-route stage, first session: the clock nets' layers
# (clock_layers.tcl), the keep-out round the trunk pins (trunk_keepout.tcl)
# and the router's pin access, written to
# 5_1_pin_access.odb. The rest of the stage runs in a session of its own
# (global_route.tcl): with the pin access in the same session, repair_design
# inserted different buffers and the global router chose other pins' cells
# from run to run, on 12 threads and on one, with the address-space layout
# fixed or not; from a database that holds the pin access, it repeats
# (runs/repeat-grt.rst).

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# The clock nets' layers first, as in the stage's settings, since the
# database keeps them; global_route.tcl sets them again with the rest
source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] trunk_keepout.tcl]

# The stage's own arguments for the pin access
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args

orfs_write_db $::env(RESULTS_DIR)/5_1_pin_access.odb
