# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, once the SDC has been read again with the
# tree built, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/sram_clocks_off.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/after_tree.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# REPAIR
# While the lane paths miss by about 100 ps, repair works on the worst tenth of
# the failing endpoints. On all of them it gained nothing in ten minutes.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 20
export TNS_END_PERCENT    = 10
