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
