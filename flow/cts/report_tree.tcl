# REPORT
# The tree as built, with placement parasitics, at one corner a session: clock
# pin slew against its 60 ps limit at typical, and the port registers' spread
# around the mean arrival against 5% of the period at SS.
source $::env(FLOW_VARS)
foreach file [concat $::env($::env(TREE_LIBS)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] registers.tcl]

set corner $::env(TREE_CORNER)
if {$corner eq "TT"} {
  set slews {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    lappend slews [list $slew [get_full_name $pin]]
    incr over [expr {$slew > 60}]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  puts "Clock pin slew at TT: [llength $slews] pins, $over over 60 ps"
  foreach entry [lrange $slews 0 4] {
    puts [format "  %6.2f ps  %s" {*}$entry]
  }
} else {
  set period [expr {[get_property [get_clocks clk] period]}]
  set clock_pins [all_registers -clock_pins -clock clk]
  set mean [mean_arrival $clock_pins]
  set ports [port_registers]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin $clock_pins {
    if {![dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      continue
    }
    incr count
    set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Port skew at %s: %.1f ps (at most %.1f), %d port registers on clk, mean %.1f ps, furthest %s" \
    $corner $worst [expr {0.05 * $period}] $count $mean $worst_pin]
}
