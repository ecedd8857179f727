# Step saving for the global-route trials (grt_trial.tcl,
# grt_step_trial.tcl): after each traced command the database is written to
# the trial's folder, and a line with the step's number, command, time,
# digest and thread counts goes to the log and to steps.txt there. A second
# session's steps follow the first's. GRT_TRIAL_ONE_THREAD, when set, names
# commands that run with the whole tool on one thread. Not part of the flow.

set ::grt_trial_dir $::env(GRT_TRIAL_DIR)
file mkdir $::grt_trial_dir
set ::grt_trial_step 0
if {[file exists [file join $::grt_trial_dir steps.txt]]} {
  set stream [open [file join $::grt_trial_dir steps.txt]]
  set ::grt_trial_step [regexp -all -line {^grt-trial step} [read $stream]]
  close $stream
}
set ::grt_trial_steps [open [file join $::grt_trial_dir steps.txt] a]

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

# Saves the database after each of these commands
proc grt_trial_trace {commands} {
  foreach command $commands {
    trace add execution $command enter grt_trial_enter
    trace add execution $command leave grt_trial_leave
  }
}
