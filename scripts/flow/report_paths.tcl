# SESSION
source $::env(FLOW_VARS)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(DASYURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set placed [expr {[[lindex [[ord::get_db_block] getInsts] 0] getPlacementStatus] ne "NONE"}]
if {$placed} {
  estimate_parasitics -placement
}

# SUMMARY
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts [format "Mode %s at SS%s: WNS %.1f ps, TNS %.1f ns, %d failing endpoints" $::env(SIGNOFF_MODE) \
  [expr {$placed ? ", placed" : ", unplaced"}] $worst [expr {$total / 1000.0}] [llength $failing]]

# UNITS
# Lanes are taken together. A path's depth counts the cells between its launch
# register and its endpoint.
proc unit_of {name} {
  regsub {gen_lane\[[0-9]+\]} $name {gen_lane[*]} name
  set parts [split $name /]
  if {[lindex $parts 0] eq "u_engine" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] /]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

set units {}
foreach path_end $failing {
  set end_pin [get_full_name [$path_end pin]]
  set unit [unit_of $end_pin]
  set pins [[$path_end path] pins]
  set path_depth 0
  set launch ""
  set previous ""
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      if {[regexp {^(.*/)(CLK|clk)$} $previous -> instance] && [string first $instance $name] == 0} {
        set launch $name
        set path_depth 0
      } else {
        incr path_depth
      }
    }
    set previous $name
  }
  if {$launch eq ""} {
    set launch [get_full_name [lindex $pins end]]
  }
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $units $unit]} {
    dict set units $unit {count 0 tns 0.0 depth 0 worst inf from {} to {} worst_depth 0}
  }
  dict with units $unit {
    incr count
    set tns [expr {$tns + $slack / 1000.0}]
    set depth [expr {max($depth, $path_depth)}]
    if {$slack < $worst} {
      set worst $slack
      set from $launch
      set to $end_pin
      set worst_depth $path_depth
    }
  }
}

puts [format "%-28s %8s %10s %10s %9s  %s" unit failing "WNS ps" "TNS ns" "max depth" "worst path (depth)"]
foreach unit [lsort -command {apply {{a b} {
  upvar units units
  expr {[dict get $units $a worst] < [dict get $units $b worst] ? -1 : 1}
}}} [dict keys $units]] {
  set entry [dict get $units $unit]
  puts [format "%-28s %8d %10.1f %10.2f %9d  %s -> %s (%d)" $unit [dict get $entry count] [dict get $entry worst] \
    [dict get $entry tns] [dict get $entry depth] [dict get $entry from] [dict get $entry to] [dict get $entry worst_depth]]
}
