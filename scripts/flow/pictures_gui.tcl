set out_dir $::env(OUT)
file mkdir $out_dir
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1000}]
set resolution [expr {$width / double($pixels)}]
gui::fit

# LAYOUT
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $resolution $out_dir/layout.png

# PLACEMENT DENSITY
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution $out_dir/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# ROUTING CONGESTION
# RUDY is estimated from the placed pins, so it stands in for the router's map
# until a global route exists.
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $out_dir/congestion.png
}

# UNITS
# Standard cells in the colour of their unit, in the GUI's highlight order
# (green, yellow, cyan, magenta, red, dark green, dark magenta, blue), and the
# SRAMs named. Cells outside the groups, such as repair buffers, stay grey.
if {[info exists ::env(UNITS)] && $::env(UNITS)} {
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set groups {
    0 {^u_engine/gen_lane}
    1 {^u_engine/u_(gain|reduce)}
    2 {^u_engine/}
    3 {^u_filter/}
    4 {^u_(intake|window[0-9])/}
    5 {^u_burst_ctrl/}
    6 {^u_(reg_port|regs|rst_[a-z]+)/}
  }
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set output [$inst getFirstOutput]
    set name [$inst getName]
    set group ""
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && ![string match ICG* [$master getName]]} {
      set group 7
    } else {
      foreach {index pattern} $groups {
        if {[regexp $pattern $name]} {
          set group $index
          break
        }
      }
    }
    if {$group ne ""} {
      gui::highlight_inst $name $group
      dict incr counts $group
    }
  }
  puts "Units: cells by highlight group [lsort -stride 2 -integer -index 0 $counts]"

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set label [string map {u_pram "P SRAM " u_window "window "} [file tail [file dirname [$inst getName]]]]
    gui::add_label $x $y $label center white 14
  }
  save_image -resolution $resolution $out_dir/units.png
}
