# Global and detailed routing

# The global-route stage is the project's own (pin_access.tcl, then
# global_route.tcl, run by the project's Makefile), so it has no hook here.

# The clock nets above the leaves are routed alone after global routing
# (trunk_route.tcl, run by the project's Makefile), and held while the
# signals route
export PRE_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_post.tcl
