# Clock nets above the leaves, one name a line, for the layout picture

set clocks {clk_core clk_ring}

proc fail {message} {
  puts "CLOCK NETS: FAIL, $message"
  exit 1
}

# Inputs
foreach name {PICTURE_DESIGN PICTURE_NETS LIB_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PICTURE_DESIGN) $::env(LIB_FILES)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
if {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach path $::env(LIB_FILES) {
  if {[catch {read_liberty $path} message]} {
    fail "$path not read: $message"
  }
}
if {[catch {read_db $::env(PICTURE_DESIGN)} message]} {
  fail "$::env(PICTURE_DESIGN) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(PICTURE_DESIGN) holds no design"
}

# The walk that the trunk keep-out and the trunk route use too
source [file join [file dirname [info script]] clock_walk.tcl]
if {[catch {clock_trunk_nets $block $clocks} trunk]} {
  fail $trunk
}
if {![llength $trunk]} {
  fail "no clock net above the leaves"
}

set file [open $::env(PICTURE_NETS) w]
puts $file [join [lsort $trunk] \n]
close $file
puts "CLOCK NETS: [llength $trunk] nets above the leaves written to $::env(PICTURE_NETS)"
exit 0
