# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE REPAIR
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/repair_margin.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/route/supply_layers.tcl
