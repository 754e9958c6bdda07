source $::env(SCRIPTS_DIR)/load.tcl

# CORNERS
# The typical corner is loaded beside the flow's two because the clock pin
# slew limit applies at typical.
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Extraction runs before any edit, so the repairs see the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}

# CLOCK PIN SLEW
set clock_slew_limit_ps 55.0
set typical [sta::find_scenes typical]
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]

proc slow_clock_drivers {} {
  global clock_slew_limit_ps typical sram_clocks
  set drivers {}
  foreach pin [lsort -unique [concat [all_registers -clock_pins] $sram_clocks]] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typical max 0 2])}]
      }
    }
    if {$worst > $clock_slew_limit_ps} {
      set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      puts "clock pin [get_full_name $pin] at [format %.1f $worst] ps, driven by [$driver getName]"
      lappend drivers $driver
    }
  }
  return [lsort -unique $drivers]
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_state "before"

# SNAPSHOT
# Each instance's master and place are kept, so that only cells the ECO adds,
# resizes or moves lose their wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK LEAF BUFFERS
# The wires stay as they are, so the swaps need only a new extraction, and the
# repairs below then see the new clock arrivals.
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# TIMING
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# PLACEMENT
# Cells the ECO did not touch are locked, so only new and resized cells move.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend touched $inst
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend touched $inst
  }
}
puts "ECO: [llength $touched] instances added or changed"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets of every added, resized or moved cell lose their wires and are routed
# again, after a placement move as well as before it.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: $rerouted nets lose their wires"
global_route -end_incremental
if {$rerouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect

# AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_final.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_final.spef
}
report_state "after"
slow_clock_drivers

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
