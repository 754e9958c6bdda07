# Usage: DB=X.odb OUT=DIR [CONGESTION=1] openroad -no_init -exit scripts/flow/pictures.tcl
# The drawing runs inside the GUI's own event loop, which save_image needs.
read_db $::env(DB)
gui::show "source [file join [file dirname [info script]] pictures_gui.tcl]" false
