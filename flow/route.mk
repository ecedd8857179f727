# Global and detailed routing

# Clock nets above the leaves on the grade's trunk layers, and the keep-out
# round their pins
export PRE_GLOBAL_ROUTE_TCL = $(RIC_FLOW)/global_route_pre.tcl

# The clock nets above the leaves are routed alone after global routing
# (trunk_route.tcl, run by the project's Makefile), and held while the
# signals route
export PRE_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(RIC_FLOW)/trunk_hold_post.tcl
