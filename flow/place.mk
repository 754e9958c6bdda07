# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place/scan_stitch.tcl
export SCAN_CHAINS           = 12
