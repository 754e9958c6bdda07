if {[catch {
  # DESIGN
  read_db $::env(CHECK_ODB)
  foreach file $::env(POWER_LIBS) {
    read_liberty $file
  }
  # The clocks are propagated once the tree builder has added its buffers.
  set tree_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr tree_buffers [string match clkbuf_* [$inst getName]]
  }
  set ::clock_tree_built [expr {$tree_buffers > 0}]
  puts "clock tree buffers $tree_buffers"
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(POWER_SDC)

  # PARASITICS
  # A placed database has no wires yet, so its parasitics are estimated from
  # placement with the flow's layer values.
  if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
  }

  # ACTIVITY
  # The simulated netlist names each instance by its database id.
  foreach inst [[ord::get_db_block] getInsts] {
    $inst rename i[$inst getId]
  }
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
  report_activity_annotation

  report_power -format json -digits 6 > $::env(POWER_JSON)
} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "power written to $::env(POWER_JSON)"
