# FLOORPLAN
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan/size_core.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan/scan_replace.tcl

# MACROS AND PINS
# Rows beside a macro lose the halo on each side, and the window channel must
# still leave rows of 14 um or more, which is the shortest row that gets a tap.
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export WINDOW_CHANNEL       = 20
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan/pins.tcl
export PIN_ORDER_FILE       = $(FLOW_DIR)/pin_order.txt

# POWER
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
