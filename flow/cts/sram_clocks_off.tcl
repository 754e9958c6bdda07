# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that talk to them. Their clock pins are taken off
# the clock nets here and hung on the register tree after it is built, at the
# leaf that clocks the nearest flop or clock gate of the same net, so that they
# still see every edge of that net.
set block [ord::get_db_block]
set ::sram_clock_partner {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set pin_box [lindex [$clock_pin getGeometries] 0 1]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best_distance inf
  foreach sink [$net getITerms] {
    set flop [$sink getInst]
    if {$flop eq $inst || ![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest [$sink getInst]
    }
  }
  if {$nearest eq ""} {
    error "No flop or clock gate shares the clock net [$net getName] of [$inst getName]"
  }
  dict set ::sram_clock_partner [$inst getName] [$nearest getName]
  $clock_pin disconnect
  puts "SRAM [$inst getName]: clock follows [$nearest getName]"
}
