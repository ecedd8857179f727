# Global and detailed routing

# Clock nets above the leaves on the grade's trunk layers
export PRE_GLOBAL_ROUTE_TCL = $(RIC_FLOW)/clock_layers.tcl
