# The tree builder balanced the branch of ungated registers, which holds the
# port registers, to the latest branch through a chain of delay buffers, so
# they are clocked well after the mean of all registers. Buffers are taken off
# the end of that chain until the furthest port register is nearest the mean
# of all registers, which the port budgets count from. The scan chains' first
# and last flops count as port registers, as in sign-off, and the stitching
# puts them on the ungated branch. scan_en is left out, since in both modes it
# is held by case analysis.
source [file join [file dirname [info script]] registers.tcl]

set clock_pins [all_registers -clock_pins -clock clk]
set all_mean [mean_arrival $clock_pins]
set port_names [port_registers]
set port_pins {}
foreach pin $clock_pins {
  if {[dict exists $port_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend port_pins $pin
  }
}
set port_mean [mean_arrival $port_pins]
puts "Port registers: [llength $port_pins] port registers on clk at [format %.1f $port_mean] ps, all registers at [format %.1f $all_mean] ps"

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc input_net {inst} {
  return [[input_iterm $inst] getNet]
}

proc driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */A [get_full_name $pin]] || [string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
}

proc is_delay_buffer {cell} {
  return [expr {[llength $cell] == 1 && [string match delaybuf_* [get_full_name $cell]]}]
}

# The chain is followed up from a port register's clock pin. The cell below
# its first delay buffer is the branch root, and the chain goes on through
# delay buffers with a single load.
set cell [driver_cell [lindex $port_pins 0]]
while {![is_delay_buffer [driver_cell [clock_input $cell]]]} {
  set cell [driver_cell [clock_input $cell]]
}
set branch_root $cell
set chain {}
set cell [driver_cell [clock_input $branch_root]]
while {[is_delay_buffer $cell]} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_pins -of_objects [get_nets -of_objects $output]]] != 2} {
    break
  }
  lappend chain $cell
  set cell [driver_cell [clock_input $cell]]
}

set tail_arrival [get_property [clock_input $branch_root] arrival_max_rise]
set head_arrival [get_property [clock_input [lindex $chain end]] arrival_max_rise]
set step [expr {($tail_arrival - $head_arrival) / [llength $chain]}]

# Taking buffers out moves every register below the branch root earlier, and
# with them the mean of all registers by their share. The number taken out is
# the one that leaves the furthest port register nearest the mean, since the
# limit is on the furthest one, not on the port registers' mean (r11 met the
# mean and missed on one register).
proc branch_registers {root registers} {
  set found [dict create]
  set queue [list [[[sta::sta_to_db_inst $root] getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

set registers [dict create]
foreach pin $clock_pins {
  dict set registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
set below [branch_registers $branch_root $registers]
set share [expr {double([dict size $below]) / [llength $clock_pins]}]
set best_remove 0
set best_spread 1e9
for {set count 0} {$count <= [llength $chain]} {incr count} {
  set mean [expr {$all_mean - $count * $step * $share}]
  set spread 0.0
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $below [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      set arrival [expr {$arrival - $count * $step}]
    }
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_remove $count
  }
}
set remove $best_remove
puts "Port registers: [dict size $below] of [llength $clock_pins] registers below the branch root"
puts "Port registers: branch [get_full_name $branch_root] behind [llength $chain] delay buffers of [format %.1f $step] ps, $remove taken out, furthest port register then [format %.1f $best_spread] ps from the mean"
set port_moved_nets {}
if {$remove > 0} {
  set source [input_net [sta::sta_to_db_inst [lindex $chain [expr {$remove - 1}]]]]
  set root_input [input_iterm [sta::sta_to_db_inst $branch_root]]
  $root_input disconnect
  $root_input connect $source
  foreach cell [lrange $chain 0 [expr {$remove - 1}]] {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend port_moved_nets $source
}
