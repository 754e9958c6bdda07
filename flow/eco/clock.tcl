set eco_input 5_route
source [file join [file dirname [info script]] common.tcl]
extract eco_routed
report_state "before the clock round"
start_edits

# PORT REGISTERS
# Any change in this round routes the whole block again, which took 3 h 45 min
# in r19 for one delay buffer, and a choice made on a few picoseconds of routed
# arrival can fall either way on another build. So the branch moves only when
# its furthest register is more than 45 ps from the mean of all registers,
# three quarters of the 58.8 ps limit.
source [file join [file dirname [info script]] .. cts registers.tcl]
set clock_pins [all_registers -clock_pins -clock clk]
set all_mean [mean_arrival $clock_pins]
set port_names [port_registers]
set furthest 0.0
foreach pin $clock_pins {
  if {[dict exists $port_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    set furthest [expr {max($furthest, abs([get_property $pin arrival_max_rise] - $all_mean))}]
  }
}
puts "ECO: furthest port register [format %.1f $furthest] ps from the mean of all registers"
set moved_nets {}
if {$furthest > 45.0} {
  source [file join [file dirname [info script]] .. cts port_registers.tcl]
  set moved_nets $port_moved_nets
}

# CLOCK LEAF BUFFERS
set larger [dict create \
  BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
foreach inst [slow_clock_drivers] {
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} {
    puts "ECO: no larger clock buffer for [$inst getName] ($master)"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
}
write_round [finish_edits $moved_nets] 5_route 5_eco_clock
