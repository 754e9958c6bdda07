# SESSION
# The settings are read ahead of the flow's variables, because those also hold
# every variable that was given on make's command line when they were written.
set view $::env(VIEWS)/dasyure_eq_$::env(VIEWS_CORNER)
set corner [dict get {ss slow ff fast} $::env(VIEWS_CORNER)]
set database $::env(VIEWS_ODB)
set parasitics $::env(VIEWS_PARASITICS)
set model_sdc $::env(VIEWS_MODEL_SDC)
source $::env(FLOW_VARS)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $database

# PARASITICS
# The kit's extraction rules hold a single set, so both corners get the same
# RC. A database without detailed routes takes its parasitics from the global
# routes instead, with the flow's layer values.
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing -spef_file $view.spef
}
read_spef $view.spef

# CONSTRAINTS
# The port budgets are measured on the annotated layout. The SPEF is read again
# after the SDC, because a port load set later is timed wrongly until then.
# scan_en stays free, as in the flow's mode, so that the model keeps the scan
# ports' arcs.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $view.spef

# MODEL
write_timing_model -library_name [file tail $view] -cell_name dasyure_eq $view.lib

# OUTLINE AREA
# write_timing_model gives the area of the standard cells, but the top's area
# roll-up and floorplan take the macro's outline, so the die box replaces it.
# The model is removed if its area attribute is not found exactly once.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.4f [expr {double([$die dx]) * [$die dy] / ($microns * $microns)}]]
set stream [open $view.lib]
set model [read $stream]
close $stream
set found [regsub -all -line {^(\s*area\s*:\s*)[-+0-9.eE]+} $model "\\1$outline" model]
if {$found != 1} {
  file delete $view.lib
  error "$view.lib holds $found area attributes instead of one"
}
set stream [open $view.lib w]
puts -nonewline $stream $model
close $stream
puts "Model area set to the outline, $outline um2"
