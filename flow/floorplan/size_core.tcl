# SYNTHESIS AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

# OUTLINE
# The die is exactly twice as wide as it is high. The core holds whole rows and
# sites, so its side margins take up the rounding.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set margin [expr {round($::env(FLOORPLAN_MARGIN) * $dbu)}]

set best_error inf
set first_rows [expr {int(sqrt($target / 2.0) * $dbu / $row_height) - 10}]
for {set rows $first_rows} {$rows < $first_rows + 20} {incr rows} {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set sites [expr {($die_width - 2 * $margin) / $site_width}]
  set core_width [expr {$sites * $site_width}]
  set error [expr {abs($core_width * double($core_height) / ($dbu * $dbu) - $target)}]
  if {$error < $best_error} {
    set best_error $error
    set chosen [list $die_width $die_height $core_width $core_height]
  }
}
lassign $chosen die_width die_height core_width core_height
set side [expr {($die_width - $core_width) / 2}]

proc to_microns {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}
set ::env(DIE_AREA) [list 0 0 [to_microns $die_width $dbu] [to_microns $die_height $dbu]]
set ::env(CORE_AREA) [list [to_microns $side $dbu] [to_microns $margin $dbu] \
  [to_microns [expr {$side + $core_width}] $dbu] [to_microns [expr {$margin + $core_height}] $dbu]]

set core_area [expr {double($core_width) * $core_height / ($dbu * $dbu)}]
puts "Core sizing: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  core [format %.1f $core_area] um2, utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
puts "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
