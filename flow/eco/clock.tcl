set eco_input 5_route
source [file join [file dirname [info script]] common.tcl]
extract eco_routed
report_state "before the clock round"
start_edits

# PORT REGISTERS
source [file join [file dirname [info script]] .. cts port_registers.tcl]
set moved_nets $port_moved_nets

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
