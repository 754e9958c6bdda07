# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, once the SDC has been read again with the
# tree built, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/sram_clocks_off.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/after_tree.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# REPAIR
# The margins cover what slack loses from the global route to sign-off's
# extraction: in r12, setup lost 3.5 ps (10 ps at the global route, +6.46 at
# sign-off). Hold at the input ports lost 19 ps, 12 of them in the detailed
# route and 6 to a stale reference register, which the tree step now picks
# again. A hold margin of 35 ps everywhere added buffers on thousands of
# passing scan paths (r14), so it stays at 20 and the ECO mends the rest.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 20
