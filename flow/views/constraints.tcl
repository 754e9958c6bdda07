# SESSION
# The settings are read ahead of the flow's variables, because those also hold
# every variable that was given on make's command line when they were written.
set views $::env(VIEWS)
set database $::env(VIEWS_ODB)
source $::env(FLOW_VARS)
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $database
read_spef -corner slow $views/dasyure_eq_ss.spef
read_spef -corner fast $views/dasyure_eq_ff.spef

# FUNCTIONAL MODE AFTER THE TREE
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)
write_sdc -no_timestamp $views/dasyure_eq.sdc
