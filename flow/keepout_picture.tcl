# Picture of the trunk keep-out, first part: the global route's database as
# DEF, with its placement blockages, and the trunk cells one a line, for
# keepout_picture.py

proc fail {message} {
  puts "KEEPOUT PICTURE: FAIL, $message"
  exit 1
}
foreach name {PICTURE_DESIGN PICTURE_DEF PICTURE_CELLS LIB_FILES} {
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
  read_liberty $path
}
read_db $::env(PICTURE_DESIGN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_walk.tcl]
if {[catch {clock_trunk_nets $block {clk_core clk_ring}} names]} {
  fail $names
}
set keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    incr keepouts
  }
}
if {!$keepouts} {
  fail "$::env(PICTURE_DESIGN) holds no trunk keep-out"
}
set cells {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
}
set stream [open $::env(PICTURE_CELLS) w]
puts $stream [join [dict keys $cells] "\n"]
close $stream
write_def $::env(PICTURE_DEF)
puts "KEEPOUT PICTURE: [dict size $cells] trunk cells and $keepouts keep-out blockages written"
exit 0
