# Trial of one step of the global-route stage alone: repair_design, from
# the database that grt_trial.tcl saved after pin access. Run by
# `make grt-trial GRT_TRIAL_SCRIPT=flow/grt_step_trial.tcl
# GRT_TRIAL_FROM=<that database>`; not part of the flow.
#
# The stage's settings that the database does not hold are made again as
# the stage (global_route.tcl) makes them: the clock nets' layers
# and the layer adjustment (clock_layers.tcl), the global route itself, the
# padding, the propagated clocks, the parasitics from the global route and the
# barred cells. The keep-out and the pin access are in the database already.
# The global route is redone here (18 s, and the same digest in eight runs of
# the stage) because repair_design reads its parasitics from it. Each saved
# database and its digest go to steps.txt as in grt_trial.tcl.
#
# GRT_TRIAL_PIN_ACCESS=1 runs the stage's pin access first, in this session,
# for a database saved before it (after the keep-out).
# GRT_TRIAL_ONE_THREAD, when set, names the commands that run on one thread:
# the thread count of the whole tool (timer, repair, legaliser and router)
# goes to 1 for each such command and back to NUM_CORES after it.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source [file join [file dirname [info script]] grt_trial_trace.tcl]
grt_trial_trace {pin_access global_route repair_design}

source [file join [file dirname [info script]] clock_layers.tcl]
if {[info exists ::env(GRT_TRIAL_PIN_ACCESS)] && $::env(GRT_TRIAL_PIN_ACCESS)} {
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$additional_args
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
close $::grt_trial_steps
