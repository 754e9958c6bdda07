set eco_input 5_route
source [file join [file dirname [info script]] .. .. flow eco common.tcl]
start_edits

# EDIT
source [file join [file dirname [info script]] edit.tcl]

# PLACEMENT AND ROUTING
# The round writes under the clock round's name, 5_eco_clock, since the
# timing round of flow/eco reads that.
set guard_nets [lmap name $guard_changed_nets {
  expr {[$block findNet $name] eq "NULL" ? [continue] : [$block findNet $name]}
}]
write_round [finish_edits $guard_nets] 5_route 5_eco_clock
