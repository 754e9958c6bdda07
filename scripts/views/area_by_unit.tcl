# SESSION
# The frozen netlist goes into a database of its own beside the session's.
set output $::env(VIEWS)/dasyure_eq_area.csv
set database $::env(VIEWS_ODB)
set frozen $::env(VIEWS_FROZEN_ODB)
read_db $database
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen

# ROWS
# {name group rule}, in the order of the table. Each instance takes the first
# row whose rule it meets. Rules on the cell come first, then the names that
# the flow gives the cells it adds, then the hierarchy that synthesis kept in
# the names. Top-level cells must carry a name from synthesis, so that a cell
# added under a name that no row knows stops the table.
set rows {
  {lanes                     unit     {prefix {u_engine/gen_lane\[[0-9]+\]\.u_lane}}}
  {gain                      unit     {prefix u_engine/u_gain}}
  {reduction                 unit     {prefix u_engine/u_reduce}}
  {"row normalizer"          unit     {prefix u_engine/u_row_norm}}
  {"update control"          unit     {prefix u_engine/u_update_ctrl}}
  {"engine, other"           unit     {prefix u_engine}}
  {filter                    unit     {prefix u_filter}}
  {intake                    unit     {prefix u_intake}}
  {"burst control"           unit     {prefix u_burst_ctrl}}
  {"window SRAM ports"       unit     {prefix {u_window[0-9]}}}
  {"register port"           unit     {prefix u_reg_port}}
  {registers                 unit     {prefix u_regs}}
  {"reset synchronizers"     unit     {prefix {u_rst_(compute|register|handshake)}}}
  {"top level"               unit     {top {^_[0-9]+_(_[0-9]+)?$}}}
  {"clock gates"             flow     {cell {^ICG}}}
  {"scan lockup and ports"   flow     {leaf {^scan_(in_buffer|out_buffer|lockup)_[0-9]+$}}}
  {"scan enable tree"        flow     {leaf {^scan_enable_buffer_[0-9]+_[0-9]+$}}}
  {"clock tree"              flow     {leaf {^(clkbuf_|clkload[0-9]+$|delaybuf_[0-9]+_|sram_clock_|leaf_copy_[0-9]+_buffer$)}}}
  {"hold buffers"            flow     {leaf {^hold[0-9]+$}}}
  {"setup and slew repair"   flow     {leaf {^(place|rebuffer|wire|load_slew|clone|split)[0-9]+$}}}
  {"port buffers"            flow     {leaf {^(input|output)[0-9]+$}}}
  {SRAMs                     macro    {type BLOCK}}
  {taps                      physical {type CORE_WELLTAP}}
  {decap                     physical {spacer {^DECAP}}}
  {fill                      physical {spacer {^FILLER}}}
}

proc group_of {name} {
  return [lindex [lsearch -inline -index 0 $::rows $name] 1]
}

proc row_names {} {
  return [lmap row $::rows {lindex $row 0}]
}

# The database escapes the brackets of a name, and the tree builder names its
# buffers after hierarchical nets, with the slash escaped as well.
proc split_name {name} {
  set name [string map [list "\\/" "\x01"] $name]
  set parts [lmap part [split $name /] {string map [list "\x01" / "\\" ""] $part}]
  return $parts
}

proc row_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set parts [split_name [$inst getName]]
  set leaf [lindex $parts end]
  set path [join [lrange $parts 0 end-1] /]

  # Cell and added names ahead of hierarchy
  foreach row $::rows {
    lassign $row name group rule
    lassign $rule kind pattern
    switch $kind {
      cell {set hit [regexp $pattern $cell]}
      leaf {set hit [regexp $pattern $leaf]}
      type {set hit [expr {$type eq $pattern}]}
      spacer {set hit [expr {$type eq "CORE_SPACER" && [regexp $pattern $cell]}]}
      default {set hit 0}
    }
    if {$hit} {
      return $name
    }
  }

  # Hierarchy
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} {
    error "[$inst getName] ($cell, $type) fits no row"
  }
  foreach row $::rows {
    lassign $row name group rule
    lassign $rule kind pattern
    if {$kind eq "prefix" && [regexp "^${pattern}(/|\$)" $path]} {
      return $name
    }
    if {$kind eq "top" && $path eq "" && [regexp $pattern $leaf]} {
      return $name
    }
  }
  error "[$inst getName] ($cell) fits no row"
}

# Cells, flops and latches, and area in database units squared, by row
proc tally {block} {
  set found {}
  foreach name [row_names] {
    dict set found $name {0 0 0}
  }
  set lanes {}
  set repeaters {BUF 0 INV 0}
  set repeater_area {BUF 0 INV 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [row_of $inst]
    lassign [dict get $found $name] cells sequential area
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      incr sequential
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    dict set found $name [list [incr cells] $sequential $area]
    if {[group_of $name] eq "unit" && [regexp {^(BUF|INV)} [$master getName] -> kind]} {
      dict incr repeaters $kind
      dict incr repeater_area $kind [expr {[$master getWidth] * [$master getHeight]}]
    }
    if {$name eq "lanes"} {
      dict incr lanes [lindex [split_name [$inst getName]] 1]
    }
  }
  dict for {lane cells} [lsort -stride 2 -dictionary $lanes] {
    puts "  $lane: $cells cells"
  }
  set dbu [[$block getDataBase] getDbuPerMicron]
  foreach {kind label} {BUF buffers INV inverters} {
    puts "  in the units: [dict get $repeaters $kind] $label,\
      [format %.2f [expr {double([dict get $repeater_area $kind]) / $dbu / $dbu}]] um2"
  }
  return $found
}

# TOTALS
# Each table must hold every instance of its database once. The count and the
# area are taken again master by master, and the flow's own design area, which
# leaves out fill and decap, is checked against the final database.
proc check_totals {block found label} {
  set dbu [[$block getDataBase] getDbuPerMicron]
  set by_master {}
  foreach inst [$block getInsts] {
    dict incr by_master [$inst getMaster]
  }
  set count 0
  set area 0
  dict for {master number} $by_master {
    incr count $number
    set area [expr {$area + $number * [$master getWidth] * [$master getHeight]}]
  }
  set table_count 0
  set table_area 0
  dict for {name entry} $found {
    incr table_count [lindex $entry 0]
    set table_area [expr {$table_area + [lindex $entry 2]}]
  }
  if {$table_count != $count || $table_area != $area} {
    error "$label: the table holds $table_count cells and [format %.3f [expr {double($table_area) / $dbu / $dbu}]] um2,\
      the database $count cells and [format %.3f [expr {double($area) / $dbu / $dbu}]] um2"
  }
  puts "$label: $count instances, [format %.3f [expr {double($area) / $dbu / $dbu}]] um2"
  return $dbu
}

puts "Frozen netlist $frozen"
set frozen_block [[$frozen_db getChip] getBlock]
set frozen_rows [tally $frozen_block]
set frozen_dbu [check_totals $frozen_block $frozen_rows "Frozen netlist"]

puts "Final database $database"
set final_block [ord::get_db_block]
set final_rows [tally $final_block]
set final_dbu [check_totals $final_block $final_rows "Final database"]

set design_area 0
dict for {name entry} $final_rows {
  if {$name ni {decap fill}} {
    set design_area [expr {$design_area + [lindex $entry 2]}]
  }
}
set design_area [expr {double($design_area) / $final_dbu / $final_dbu}]
set tool_area [expr {[rsz::design_area] * 1e12}]
if {abs($design_area - $tool_area) > 0.01} {
  error "Final database: the table gives [format %.3f $design_area] um2 without fill and decap,\
    the flow's design area is [format %.3f $tool_area] um2"
}
puts "Final database: [format %.3f $tool_area] um2 of design area, as the flow reports it"

# TABLE
# Shares are of the cells and SRAMs, without taps, decap and fill.
proc columns {found dbu name} {
  set sums {}
  foreach total {base all} {
    dict set sums $total {0 0 0}
  }
  dict for {row entry} $found {
    set totals [expr {[group_of $row] eq "physical" ? {all} : {base all}}]
    foreach total $totals {
      dict set sums $total [lmap sum [dict get $sums $total] value $entry {expr {$sum + $value}}]
    }
  }
  switch $name {
    "cells and SRAMs" {set entry [dict get $sums base]}
    "all instances" {set entry [dict get $sums all]}
    default {set entry [dict get $found $name]}
  }
  lassign $entry cells sequential area
  set share ""
  if {$name ne "all instances" && [group_of $name] ne "physical"} {
    set share [format %.2f [expr {100.0 * $area / [lindex [dict get $sums base] 2]}]]
  }
  return [list $cells $sequential [format %.2f [expr {double($area) / $dbu / $dbu}]] $share]
}

set file [open $output.new w]
puts $file "# Generated by scripts/views/area_by_unit.tcl from $frozen (frozen) and $database (final). Do not edit."
puts $file "# Area is the cell outline in the LEF. Shares are of the cells and SRAMs without the physical-only rows."
puts $file "row,group,frozen_cells,frozen_sequential,frozen_um2,frozen_share_pct,final_cells,final_sequential,final_um2,final_share_pct"
foreach row [concat $rows {{"cells and SRAMs" total} {"all instances" total}}] {
  lassign $row name group
  set line [list "\"$name\"" $group]
  lappend line {*}[columns $frozen_rows $frozen_dbu $name] {*}[columns $final_rows $final_dbu $name]
  puts $file [join $line ,]
}
close $file
file rename -force $output.new $output
puts "Area by unit written to $output"
