source $::env(SCRIPTS_DIR)/load.tcl

# CORNERS
# The typical corner is loaded beside the flow's two because the clock pin
# slew limit applies at typical.
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
load_design $eco_input.odb $eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# The SDC that the flow writes keeps the reference pin that the port budgets
# had at the tree stage, whose arrival has since moved off the mean: in r12 the
# ECO read hold at 6.3 ps where sign-off read 0.18. So the committed SDC is read
# again once the routed parasitics are in, and the SPEF after it, since a port
# load set later is timed wrongly until then.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(DASYURE_SDC)
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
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

# SCAN ENABLE SLEW
set enable_pins [concat \
  [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]]

proc report_enable_slew {} {
  global enable_pins
  foreach corner {slow typical fast} {
    set scene [sta::find_scenes $corner]
    set worst 0.0
    foreach pin $enable_pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 2])}]
        }
      }
    }
    puts "scan enable slew at $corner: worst [format %.1f $worst] ps over [llength $enable_pins] pins"
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_enable_slew
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc placement_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SNAPSHOT
# Each instance's master and place are kept, so that only the cells that an
# ECO round adds, resizes or moves lose their wires. The edits then run inside
# an incremental global route, which follows every net they change.
proc start_edits {} {
  global before
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [placement_key $inst]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

proc touched_insts {} {
  global before
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [placement_key $inst]} {
      lappend touched $inst
    }
  }
  return $touched
}

# PLACEMENT AND ROUTING
# Cells that the round did not touch are locked, so only new and resized cells
# move. Nets of every added, resized or moved cell, and the nets given, lose
# their wires and are routed again.
proc finish_edits {nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [touched_insts] {
    dict set touched [$inst getName] 1
  }
  puts "ECO: [dict size $touched] instances added or changed"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [touched_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "ECO: [llength $nets] nets changed"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # With the wires of untouched nets kept, the router still works over the
  # whole block, and its memory outgrew the machine: on r12 with two changed
  # nets it passed 44 GB at 8 threads a fifth into its first pass, and 36 GB
  # at 4 threads a little past a tenth, where the flow's own route peaks at
  # 37 GB. So a round that changes anything clears every signal wire and
  # routes the block again from the incremental global route's guides, which
  # takes about as long as the flow's own detailed route.
  if {[llength $nets]} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: wires of $cleared nets cleared, the block is routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  return [llength $nets]
}

# Written from the round's session, after extraction, the database held every
# route in another order, with short end segments that the stream-out joined,
# and the GDS lost 12 short M2 segments that the database still held (r15,
# sign-off's gds/wires). So a round writes its database before it extracts
# again, and one that changed nothing hands on its input unchanged.
proc write_round {changed input output} {
  if {$changed} {
    orfs_write_db $::env(RESULTS_DIR)/$output.odb
  } else {
    file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  }
  orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
}
