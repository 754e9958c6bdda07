# SESSION
# The settings are read ahead of the flow's variables, because those also hold
# every variable that was given on make's command line when they were written.
set netlist $::env(VIEWS)/dasyure_eq.v
set database $::env(VIEWS_ODB)
source $::env(FLOW_VARS)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $database

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells have neither a Liberty cell nor a signal pin. Any
# other master without a Liberty cell stops the step, since leaving it out
# would cut logic from the netlist.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $masters {
  if {[llength [get_lib_cells -quiet */$name]]} {
    continue
  }
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      error "$name has signal pins but no Liberty cell"
    }
  }
  lappend physical $name
  puts "Left out of the netlist: $count $name"
}

# NETLIST
write_verilog -remove_cells $physical $netlist
