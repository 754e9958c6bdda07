set eco_input 5_eco_clock
source [file join [file dirname [info script]] common.tcl]
extract eco_clock
report_state "before the timing round"
start_edits

# REPAIR
# The round reads extracted parasitics for each corner, as sign-off does, so it
# repairs only real misses with a small margin. The flow's own margins would
# add buffers on thousands of passing paths.
set ::env(SETUP_SLACK_MARGIN) 3
set ::env(HOLD_SLACK_MARGIN) 3
set ::env(SLEW_MARGIN) 3
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

write_round [finish_edits {}] 5_eco_clock 6_1_fill

extract eco_final
report_state "after"
slow_clock_drivers
