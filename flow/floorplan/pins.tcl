source [file join [file dirname [info script]] srams.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
set file [open $::env(PIN_ORDER_FILE)]
set order {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend order $line
  }
}
close $file

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins [$bterm getName]
}
set missing {}
foreach name $signal_pins {
  if {$name ni $order} {
    lappend missing $name
  }
}
set unknown {}
foreach name $order {
  if {$name ni $signal_pins} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $order]] != [llength $order]} {
  error "Pin order file and design differ: missing {$missing}, unknown {$unknown}"
}

# PIN STRETCH
# The pins take the south edge between the inner edges of the two window pairs,
# evenly spaced and on M5 tracks.
set windows [find_srams fakeram_256x64 u_window]
expect_srams $windows 4 window
set west_end [[[dict get $windows 1] getBBox] xMax]
set east_end [[[dict get $windows 2] getBBox] xMin]
set inset [expr {2 * $dbu}]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]

set first [expr {$west_end + $inset}]
set step [expr {double($east_end - $west_end - 2 * $inset) / ([llength $order] - 1)}]
set previous -1
set index 0
foreach name $order {
  set target [expr {$first + $index * $step}]
  set x [lindex $tracks [lsearch -sorted -integer -bisect $tracks [expr {round($target)}]]]
  if {$x <= $previous} {
    error "Pin $name has no free M5 track at [expr {$target / $dbu}] um"
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] 0.12] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  set previous $x
  incr index
}
puts "Pins: [llength $order] placed on the south edge from [expr {double($first) / $dbu}] um,\
  [format %.3f [expr {$step / $dbu}]] um apart"
