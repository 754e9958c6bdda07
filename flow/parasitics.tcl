source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed from M5
# up, where a wire has about 19.
set_wire_rc -clock -layer M5

# The SDC that the flow writes between stages has no derates, so they are read
# again with every database.
source $::env(DASYURE_DERATES)
