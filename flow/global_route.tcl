# Global-route stage, second session: the global route and the repair on
# its parasitics, from the keep-out and pin access of pin_access.tcl. The
# steps and their settings are those of the flow's own global-route script,
# less its pin access and its hook before routing (whose keep-out is done in
# the first session); the clock nets' layers, which the database does not
# hold, are set again (clock_layers.tcl). Writes 5_1_grt.odb and .sdc.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_pin_access.odb 4_cts.sdc

source [file join [file dirname [info script]] clock_layers.tcl]

set res_aware ""
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

if {[catch {log_cmd global_route -congestion_report_file $::global_route_congestion_report \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware} message]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error $message
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Each repair is followed by legalisation and a global route of the nets
# that it moved
proc legalise_and_route {report} {
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$::res_aware -congestion_report_file $::env(REPORTS_DIR)/$report
}

if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
  legalise_and_route congestion_post_repair_design.rpt
  puts "Repair setup and hold violations..."
  log_cmd estimate_parasitics -global_routing
  repair_timing_helper
  legalise_and_route congestion_post_repair_timing.rpt
}

log_cmd global_route -start_incremental
recover_power_helper
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  puts "Repair antennas..."
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

puts "Estimate parasitics..."
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) write_ref_sdc.tcl]
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
