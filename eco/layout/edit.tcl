# EDIT FILE
# patch_netlist.py writes one edit a line: the new cells, the pins of each,
# and the inputs of old registers that now take a new cone.
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $::env(GUARD_EDIT)]
set edit_lines [split [read $file] "\n"]
close $file

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x y
  lassign $to to_x to_y
  return [expr {abs($x - $to_x) + abs($y - $to_y)}]
}

proc nearest {candidates location} {
  set best ""
  foreach inst $candidates {
    set d [distance [center $inst] $location]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "Guard edit: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Guard edit: [$inst getName]/$pin is missing or unconnected"
  }
  return [$iterm getNet]
}

# SIGNALS
# A signal is a new net, an old register's output, a port (behind its input
# buffer), an SRAM pin, or an old net found at the first of its listed driver
# pins that the database still holds. Scan enables and clocks wait until the
# new cells have a place.
proc resolve_signal {words} {
  set block [ord::get_db_block]
  set rest [lrange $words 1 end]
  switch [lindex $words 0] {
    net {
      set net [$block findNet [lindex $rest 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $rest 0]]
      }
      return $net
    }
    flop {
      return [pin_net [find_inst [lindex $rest 0]] QN]
    }
    port {
      set bterm [$block findBTerm [lindex $rest 0]]
      if {$bterm eq "NULL"} {
        error "Guard edit: no port [lindex $rest 0]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
      }
      return $net
    }
    pin {
      return [pin_net [find_inst [lindex $rest 0]] [lindex $rest 1]]
    }
    reuse {
      foreach {name pin} $rest {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          return [[$inst findITerm $pin] getNet]
        }
      }
      error "Guard edit: none of the old net's drivers is left ($rest)"
    }
  }
  error "Guard edit: unknown signal $words"
}

# CELLS
# A new clock gate drives its flops without a tree below it, so it is sized
# up: with ICGx2, the 16 flops of TRIPS saw 52 ps of clock pin slew at typical
# on placement parasitics, against the limit of 55.
set new_cells {}
foreach line $edit_lines {
  set words [split $line " "]
  if {[lindex $words 0] ne "cell"} {
    continue
  }
  lassign $words - name master_name
  regsub {^ICGx[0-9]+_} $master_name ICGx4_ master_name
  if {[$block findInst $name] ne "NULL"} {
    error "Guard edit: $name is in the database already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Guard edit: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}

# CONNECTIONS
set deferred {}
set changed_nets {}
foreach line $edit_lines {
  set words [split $line " "]
  if {[lindex $words 0] ne "pin"} {
    continue
  }
  set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
  if {$iterm eq "NULL"} {
    error "Guard edit: [lindex $words 1] has no pin [lindex $words 2]"
  }
  if {[lindex $words 3] in {clock enable}} {
    lappend deferred [list $iterm [lrange $words 3 end]]
    continue
  }
  set net [resolve_signal [lrange $words 3 end]]
  $iterm connect $net
  lappend changed_nets [$net getName]
}

# Scan enables of the new flops
foreach inst $new_cells {
  if {[is_scan_flop $inst]} {
    lappend deferred [list [$inst findITerm SE] enable]
  }
}

# CHANGED INPUTS
set swept {}
set rewired 0
foreach line $edit_lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    rewire {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      set old_net [$iterm getNet]
      set net [resolve_signal [lrange $words 3 end]]
      $iterm disconnect
      $iterm connect $net
      lappend swept [$old_net getName]
      lappend changed_nets [$old_net getName] [$net getName]
      incr rewired
    }
    port {
      error "Guard edit: output port [lindex $words 1] changes, which this script does not edit"
    }
  }
}
puts "Guard edit: [llength $new_cells] cells added, $rewired inputs rewired"

# DEAD LOGIC
# Logic that reaches nothing once the inputs are rewired is removed, back to
# the first net that still has a load. Nets are kept by name, since a swept
# net can be destroyed before it comes up a second time.
set removed 0
while {[llength $swept]} {
  set net [$block findNet [lindex $swept 0]]
  set swept [lrange $swept 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend swept [[$iterm getNet] getName]
      }
    }
    puts "Guard edit: removed [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    incr removed
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "Guard edit: $removed dead cells removed"

# PLACES
# A new cell starts at the mean of its drivers and loads, and the new cells
# then settle among themselves over some rounds. Detailed placement moves
# them to free sites later, with every old cell locked.
set neighbours {}
set position {}
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend others [$load getInst]
        }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend others [[$net getFirstOutput] getInst]
    }
  }
  dict set neighbours $inst $others
}

proc mean_place {others new_set position settled} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other $others {
    if {![dict exists $new_set $other]} {
      lassign [center $other] x y
    } elseif {$settled && [dict exists $position $other]} {
      lassign [dict get $position $other] x y
    } else {
      continue
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round <= 20} {incr round} {
  foreach inst $new_cells {
    set place [mean_place [dict get $neighbours $inst] $new_set $position [expr {$round > 0}]]
    if {[llength $place]} {
      dict set position $inst $place
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $position $inst]} {
    error "Guard edit: [$inst getName] reaches no placed cell"
  }
  lassign [dict get $position $inst] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN ENABLE
# A new register takes the clock branch of the nearest old register on its
# clock gate, and a new gate that of the nearest gate of its unit. Registers
# that the flow removed as unloaded are skipped. The scan enable comes from
# the nearest scan flop's enable buffer.
set scan_flops [lmap inst [$block getInsts] {
  expr {[is_scan_flop $inst] && ![dict exists $new_set $inst] ? $inst : [continue]}
}]
foreach entry $deferred {
  lassign $entry iterm words
  set location [center [$iterm getInst]]
  if {[lindex $words 0] eq "enable"} {
    set net [pin_net [nearest $scan_flops $location] SE]
  } else {
    set candidates [lmap name [lrange $words 1 end] {
      expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]}
    }]
    if {![llength $candidates]} {
      error "Guard edit: no cell on the clock of [[$iterm getInst] getName] is left"
    }
    set net [pin_net [nearest $candidates $location] CLK]
  }
  $iterm connect $net
  lappend changed_nets [$net getName]
}

# SCAN CHAINS
proc chain_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend links [list flop $inst]
    } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend links [list latch $inst]
    } elseif {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend links {*}[chain_links [[$inst getFirstOutput] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [list port $bterm]
    }
  }
  return $links
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      error "Guard edit: scan chain $chain branches or breaks after [llength $members] cells"
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      break
    }
    lappend members [list $kind $object]
    set net [pin_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
  }
  lappend chains $members
}

# A new flop goes between two flops of a chain, ahead of the lockup latch, so
# that no chain end changes. A flop whose output reaches the next one's D
# through repeaters alone is a synchronizer's first stage, and the pair is
# never split.
proc insertion_points {members} {
  set points {}
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lindex $members [expr {$index - 1}]] previous_kind previous
    lassign [lindex $members $index] kind inst
    if {$kind eq "latch"} {
      break
    }
    if {$previous_kind ne "flop"} {
      continue
    }
    set nets [list [pin_net $previous QN]]
    set pair 0
    for {set next 0} {$next < [llength $nets] && $next < 8} {incr next} {
      foreach iterm [[lindex $nets $next] getITerms] {
        if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "D"} {
          set pair 1
        } elseif {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]
                  && [[[$iterm getInst] getFirstOutput] getNet] ne "NULL"} {
          lappend nets [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    if {!$pair} {
      lappend points [list $index [center $previous] [center $inst]]
    }
  }
  return $points
}

# Scan wire added by the cheapest place
proc best_point {location points} {
  set best {}
  foreach point $points {
    lassign $point index before after
    set cost [expr {[distance $location $before] + [distance $location $after] - [distance $before $after]}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost {*}$point]
    }
  }
  return $best
}

# CHAIN LENGTHS
# Each chain ends with the floor or the ceiling of the mean length, and the
# longest chains take the ceilings.
set new_flops [lmap inst $new_cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set lengths [lmap members $chains {llength [lsearch -all -index 0 $members flop]}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set ranked [lsort -integer -decreasing -index 1 [lmap length $lengths chain [lsearch -all $lengths *] {list $chain $length}]]
set room [lrepeat $chain_count 0]
foreach entry $ranked rank [lsearch -all $ranked *] {
  lassign $entry chain length
  set target [expr {$total / $chain_count + ($rank < $total % $chain_count ? 1 : 0)}]
  if {$length > $target} {
    error "Guard edit: scan chain $chain holds $length flops, over $target"
  }
  lset room $chain [expr {$target - $length}]
}

# Chains of the new flops, cheapest first
set points [lmap members $chains {insertion_points $members}]
set offers {}
foreach inst $new_flops {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set best [best_point [center $inst] [lindex $points $chain]]
    if {[llength $best]} {
      lappend offers [list [lindex $best 0] $inst $chain]
    }
  }
}
set chain_of {}
foreach offer [lsort -integer -index 0 $offers] {
  lassign $offer cost inst chain
  if {![dict exists $chain_of $inst] && [lindex $room $chain] > 0} {
    dict set chain_of $inst $chain
    lset room $chain [expr {[lindex $room $chain] - 1}]
  }
}
if {[dict size $chain_of] != [llength $new_flops]} {
  error "Guard edit: [expr {[llength $new_flops] - [dict size $chain_of]}] new flops found no chain"
}

# STITCHING
# The new flop takes over the scan input net of the flop that it goes ahead
# of, hold buffers included, and passes its own output on.
foreach inst $new_flops {
  set chain [dict get $chain_of $inst]
  set members [lindex $chains $chain]
  lassign [best_point [center $inst] [insertion_points $members]] cost index
  set after [lindex $members $index 1]
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $net
  $scan_in connect [pin_net $inst QN]
  lappend changed_nets [$net getName] [[pin_net $inst QN] getName]
  lset chains $chain [linsert $members $index [list flop $inst]]
  puts "Guard edit: [$inst getName] on [[pin_net $inst CLK] getName], scan chain $chain at position $index, ahead of [$after getName]"
}
foreach members $chains chain [lsearch -all $chains *] {
  puts "Guard edit: scan chain $chain holds [llength [lsearch -all -index 0 $members flop]] flops"
}

# SUPPLIES
global_connect
set guard_changed_nets [lsort -unique $changed_nets]
