# Before global routing: the clock nets above the leaves on the trunk
# layers (clock_layers.tcl), then the keep-out round their pins
# (trunk_keepout.tcl)
source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] trunk_keepout.tcl]
