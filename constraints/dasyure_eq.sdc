# MODE
# Sign-off reads this file once for each mode. The flow reads it with no mode
# set: functional clocks with scan_en left free, so that timing repair also
# sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# In shift mode both clocks run at the tester's 100 MHz, in phase.
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_period 10000
} else {
  set clk_period 1176
  set reg_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional operation holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shifting holds scan_en high.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free. It changes only under the tester's 10 ns
  # clock, so its paths get eight compute periods instead of one, into the
  # registers of either clock.
  set_max_delay [expr {8 * $clk_period}] -from [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
source [file join [file dirname [info script]] derates.sdc]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival clk_reg]

# Sample port
set inputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay {*}$clk_outside -max 470 $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set_output_delay {*}$clk_outside -max 470 [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports smp_ready]

# LLR port
set outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_input_delay {*}$clk_outside -max 530 [get_ports llr_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$clk_outside -max 530 $outputs
set_output_delay {*}$clk_outside -min 0 $outputs

# Register port
set inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2500 $inputs
set_input_delay {*}$reg_outside -min 0 $inputs
set_output_delay {*}$reg_outside -max 2500 $outputs
set_output_delay {*}$reg_outside -min 0 $outputs

# Scan ports
# The tester takes 30% of the period each way, in every mode. Chain 11 ends on
# the clk_reg flops, so its output counts from clk_reg.
set scan_budget [expr {0.3 * $clk_period}]
set inputs [get_ports {scan_en scan_in[*]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set last_output [get_ports {scan_out[11]}]
set_input_delay {*}$clk_outside -max $scan_budget $inputs
set_input_delay {*}$clk_outside -min 0 $inputs
set_output_delay {*}$clk_outside -max $scan_budget $outputs
set_output_delay {*}$clk_outside -min 0 $outputs
set_output_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] $last_output
set_output_delay {*}$reg_outside -min 0 $last_output

# CROSSINGS
set crossing_bound 1176
if {$mode ne "shift"} {
  # clk and clk_reg are asynchronous. The register handshake passes its request
  # and acknowledge levels through two-flop synchronizers and holds address,
  # data and read data stable while they cross, so each path keeps only a bound
  # of one compute period and no hold check.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
} else {
  # While shifting, both clocks run in phase and the chains pass from clk to
  # clk_reg behind a lockup latch, which is timed in full. The synchronizers'
  # first stages still take the other clock's level on D, which shifting does
  # not use, so those paths keep only the bound.
  set clk_first_stages [get_pins {u_reg_port/u_sync_request/stage1*/D u_rst_handshake/stage1*/D}]
  set reg_first_stages [get_pins {u_reg_port/u_sync_ack/stage1*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $clk_first_stages
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $reg_first_stages
  set_false_path -hold -from [get_clocks clk_reg] -to $clk_first_stages
  set_false_path -hold -from [get_clocks clk] -to $reg_first_stages
}

# RESETS
# rst_n and rst_reg_n assert asynchronously and are released through their
# reset synchronizers, so their paths keep a bound of one compute period and
# no hold check.
set resets [get_ports {rst_n rst_reg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
