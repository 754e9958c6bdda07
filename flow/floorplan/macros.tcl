source [file join [file dirname [info script]] srams.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set windows [find_srams fakeram_256x64 u_window]
set p_banks [find_srams fakeram7_64x256 u_pram]
expect_srams $windows 4 window
expect_srams $p_banks 2 P

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# place_macro puts the pins on M4 tracks, which can push a macro up to one
# track pitch past the core edge. It then moves back by one pitch.
proc put_macro {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set shift 0
  if {[$box yMax] > [$core yMax]} {
    set shift [expr {-$pitch}]
  } elseif {[$box yMin] < [$core yMin]} {
    set shift $pitch
  }
  if {$shift != 0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
  }
}

set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]

# P BANKS
# Both banks sit flush in the north corners with their pin edges facing the
# lane array between them. Bank 0 is mirrored so that its pins face east.
set bank0 [dict get $p_banks 0]
set bank1 [dict get $p_banks 1]
set bank_width [[$bank0 getMaster] getWidth]
set bank_height [[$bank0 getMaster] getHeight]
put_macro $bank0 $west [expr {$north - $bank_height}] MY
put_macro $bank1 [expr {$east - $bank_width}] [expr {$north - $bank_height}] R0

# WINDOW PAIRS
# Context 0 owns windows 0 and 1 in the south-west corner, context 1 owns
# windows 2 and 3 in the south-east. The two of a pair face each other across
# a channel that holds their muxes and hold buffers.
set window_width [[[dict get $windows 0] getMaster] getWidth]
set channel [expr {round($::env(WINDOW_CHANNEL) * $dbu)}]
put_macro [dict get $windows 0] $west $south MY
put_macro [dict get $windows 1] [expr {$west + $window_width + $channel}] $south R0
put_macro [dict get $windows 2] [expr {$east - 2 * $window_width - $channel}] $south MY
put_macro [dict get $windows 3] [expr {$east - $window_width}] $south R0

foreach inst [concat [dict values $p_banks] [dict values $windows]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-16s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
