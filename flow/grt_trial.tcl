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

set ::grt_trial_dir $::env(GRT_TRIAL_DIR)
file mkdir $::grt_trial_dir
set ::grt_trial_step 0
if {[file exists [file join $::grt_trial_dir steps.txt]]} {
  set stream [open [file join $::grt_trial_dir steps.txt]]
  set ::grt_trial_step [regexp -all -line {^grt-trial step} [read $stream]]
  close $stream
}
set ::grt_trial_steps [open [file join $::grt_trial_dir steps.txt] a]

if {[info exists ::env(GRT_TRIAL_STA_THREADS)] && $::env(GRT_TRIAL_STA_THREADS) ne ""} {
  sta::set_thread_count $::env(GRT_TRIAL_STA_THREADS)
}

set ::grt_trial_one [expr {[info exists ::env(GRT_TRIAL_ONE_THREAD)] ? $::env(GRT_TRIAL_ONE_THREAD) : ""}]

proc grt_trial_enter {command op} {
  if {[lindex $command 0] in $::grt_trial_one} {
    set_thread_count 1
  }
  set ::grt_trial_start [clock milliseconds]
}

proc grt_trial_leave {command code result op} {
  set seconds [expr {([clock milliseconds] - $::grt_trial_start) / 1000.0}]
  set threads [format "sta=%d ord=%d" [sta::thread_count] [ord::thread_count]]
  if {[lindex $command 0] in $::grt_trial_one} {
    set_thread_count $::env(NUM_CORES)
  }
  incr ::grt_trial_step
  set name [lindex $command 0]
  if {[lsearch -exact $command -start_incremental] >= 0} {
    append name _start
  } elseif {[lsearch -exact $command -end_incremental] >= 0} {
    append name _end
  }
  set file [file join $::grt_trial_dir [format "%02d_%s.odb" $::grt_trial_step $name]]
  write_db $file
  set digest [string range [lindex [exec sha1sum $file] 0] 0 19]
  set line [format "grt-trial step %02d %s %.1f %s %s" $::grt_trial_step $name $seconds $digest $threads]
  puts $line
  puts $::grt_trial_steps $line
  flush $::grt_trial_steps
}

foreach command {read_db pin_access global_route repair_design repair_timing detailed_placement} {
  trace add execution $command enter grt_trial_enter
  trace add execution $command leave grt_trial_leave
}

source $::env(GRT_TRIAL_SESSION)

set output [file join $::env(RESULTS_DIR) $::env(GRT_TRIAL_OUTPUT)]
set digest [string range [lindex [exec sha1sum $output] 0] 0 19]
puts $::grt_trial_steps "grt-trial output $::env(GRT_TRIAL_OUTPUT) $digest"
puts "grt-trial output $::env(GRT_TRIAL_OUTPUT) $digest"
close $::grt_trial_steps
