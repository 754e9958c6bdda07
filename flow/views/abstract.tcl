read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/dasyure_eq.lef

# PIN ORDER
set south [[$block getDieArea] yMin]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [$bterm getBPins]
  if {![llength $shapes]} {
    error "Pin [$bterm getName] is not placed"
  }
  set box [[lindex $shapes 0] getBBox]
  if {[$box yMin] != $south} {
    error "Pin [$bterm getName] is not on the south edge"
  }
  lappend pins [list [$box xMin] [$bterm getName]]
}
set file [open $::env(VIEWS)/dasyure_eq_pins.txt w]
foreach pin [lsort -integer -index 0 $pins] {
  puts $file [lindex $pin 1]
}
close $file
puts "Pins: [llength $pins] signal pins, west to east"
