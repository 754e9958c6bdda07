set place_dir [file dirname [info script]]
source [file join $place_dir register_port.tcl]
source [file join $place_dir scan_stitch.tcl]
source [file join $place_dir port_buffers.tcl]
