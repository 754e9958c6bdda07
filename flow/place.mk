# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place/after_global_place.tcl
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx4f_ASAP7_75t_R
export SCAN_CHAINS           = 12
