# Trial of one session of the global-route stage (the flow's own
# pin_access.tcl or global_route.tcl, named by GRT_TRIAL_SESSION, unchanged)
# with the database saved after each step that can change it, for the search
# of the step whose output differs between two runs from one clock-tree
# database. Run by `make grt-trial`; not part of the flow. While the stage
# was one session (the flow scripts' global_route.tcl with a hook, until
# commit b288fbc), this script sourced that.
#
# Each saved database is named after its step and call, and its digest (the
# first 20 hex digits of its SHA-1, as the flow's stage logs print them) and
# time go to the log and to steps.txt in the trial's folder, where the
# second session's steps follow the first's:
#   grt-trial step <n> <command> <seconds> <digest> sta=<threads> ord=<threads>
#
# GRT_TRIAL_STA_THREADS, when set, puts the timer (and with it the repair
# commands' timing) on that many threads before the stage starts; the router's
# and the pin access's threads stay at the flow's NUM_CORES.
# GRT_TRIAL_ONE_THREAD, when set, names the commands that run on one thread:
# the thread count of the whole tool goes to 1 for each such command and back
# to NUM_CORES after it.

source [file join [file dirname [info script]] grt_trial_trace.tcl]

if {[info exists ::env(GRT_TRIAL_STA_THREADS)] && $::env(GRT_TRIAL_STA_THREADS) ne ""} {
  sta::set_thread_count $::env(GRT_TRIAL_STA_THREADS)
}

grt_trial_trace {read_db pin_access global_route repair_design repair_timing detailed_placement}

source $::env(GRT_TRIAL_SESSION)

set output [file join $::env(RESULTS_DIR) $::env(GRT_TRIAL_OUTPUT)]
set digest [string range [lindex [exec sha1sum $output] 0] 0 19]
puts $::grt_trial_steps "grt-trial output $::env(GRT_TRIAL_OUTPUT) $digest"
puts "grt-trial output $::env(GRT_TRIAL_OUTPUT) $digest"
close $::grt_trial_steps
