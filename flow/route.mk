# Global and detailed routing

# Clock nets above the leaves on the grade's trunk layers
export PRE_GLOBAL_ROUTE_TCL = $(RIC_FLOW)/clock_layers.tcl

# The clock nets above the leaves are routed alone after global routing
# (trunk_route.tcl, run by the project's Makefile), and held while the
# signals route
export PRE_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_post.tcl
