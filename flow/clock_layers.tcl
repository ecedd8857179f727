# Clock nets above the leaves on the trunk layers

source $::env(GRADE_TCL)
set trunk_layers [lindex $::clock_trunk_layers 0]-[lindex $::clock_trunk_layers end]
set_routing_layers -clock $trunk_layers

# The router puts a clock net below its layers wherever they have no room
# left, and with the platform's derating the straps leave little room on
# M6 and M7. Signals use those layers lightly (9% and 1% at global route),
# so they keep their whole capacity.
set_global_routing_layer_adjustment $trunk_layers 0.0

# Repair at global routing aims a quarter below the grade's 80 ps slew limit.
# Slews on the extracted routing of route-l2 ran up to 21% above their
# global-routing estimates (605 pins over the limit at SS, worst 97 ps, the
# long scan enable wires among them), so a repair that stops at the limit
# leaves misses for sign-off.
set ::env(SLEW_MARGIN) 25
