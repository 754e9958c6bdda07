# SCAN CHAINS
# The scan flops are stitched by location once global placement has put them
# in place. Chain k takes the k-th strip of the die from the west, runs north
# on the west half of its strip and back south on the east half. Its first and
# last flops are then ungated ones (see CHAIN ENDS). The clk_reg flops close
# the last chain behind a lockup latch on clk.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through
# repeaters and clock gates.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an unconnected clock pin"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [input_iterm $inst]
    } else {
      error "Clock net [$net getName] is driven by [$inst getName], which is no gate or repeater"
    }
  }
}

# The flops whose outputs reach this net through at most depth gates.
proc source_flops {net depth} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set found {}
  if {$depth > 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found {*}[source_flops [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}

# SYNCHRONIZERS
# A flop with another domain's flop close behind its D input may be a
# synchronizer's first stage, which must feed its second stage and nothing
# else. Where it reaches exactly one flop of its own domain, it is stitched
# right before that flop, which it already drives. Otherwise it is kept from
# the end of a chain.
set readers {}
set foreign {}
foreach inst $flops {
  foreach source [source_flops [[$inst findITerm D] getNet] 3] {
    if {![dict exists $domain $source]} {
      continue
    }
    dict lappend readers $source $inst
    if {[dict get $domain $source] ne [dict get $domain $inst]} {
      dict set foreign $inst 1
    }
  }
}
set second_stage {}
foreach inst [dict keys $foreign] {
  if {![dict exists $readers $inst]} {
    continue
  }
  set next [lsort -unique [dict get $readers $inst]]
  if {[llength $next] == 1 && $next ne $inst && [dict get $domain $next] eq [dict get $domain $inst]
      && ![dict exists $second_stage $next] && $next ni [dict values $second_stage]} {
    dict set second_stage $next $inst
  }
}
puts "Scan stitching: [dict size $foreign] flops take another domain's data, [dict size $second_stage] are first stages"

# A unit is {x y members}: one flop, or a first stage with its second stage.
proc units_of {instances second_stage} {
  set units {}
  foreach inst $instances {
    if {$inst in [dict values $second_stage]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      set members [list [dict get $second_stage $inst] $inst]
    }
    lappend units [concat [center $inst] [list $members]]
  }
  return $units
}

set clk_flops {}
set reg_flops {}
foreach inst $flops {
  switch [dict get $domain $inst] {
    clk {lappend clk_flops $inst}
    clk_reg {lappend reg_flops $inst}
    default {error "Scan flop [$inst getName] is clocked from [dict get $domain $inst]"}
  }
}
set clk_units [lsort -integer -index 0 [units_of $clk_flops $second_stage]]
set reg_units [units_of $reg_flops $second_stage]
set stitched 0
foreach unit [concat $clk_units $reg_units] {
  incr stitched [llength [lindex $unit 2]]
}
if {$stitched != [llength $flops]} {
  error "Synchronizer pairing lost [expr {[llength $flops] - $stitched}] scan flops"
}

# CHAIN LENGTHS
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set clk_lengths $lengths
lset clk_lengths end [expr {[lindex $lengths end] - [llength $reg_flops]}]
if {[lindex $clk_lengths end] < 0} {
  error "The [llength $reg_flops] clk_reg flops do not fit in one chain of [lindex $lengths end]"
}

# STRIPS
# A synchronizer pair that would overrun a chain by one gives way to the next
# single flop, so that lengths stay within one.
proc take_strip {units_name need} {
  upvar $units_name units
  set strip {}
  while {$need > 0 && [llength $units]} {
    set index 0
    if {[llength [lindex $units 0 2]] > $need} {
      for {set candidate 1} {$candidate < [llength $units]} {incr candidate} {
        if {[llength [lindex $units $candidate 2]] == 1} {
          set index $candidate
          break
        }
      }
    }
    set unit [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend strip $unit
    incr need -[llength [lindex $unit 2]]
  }
  return $strip
}

# Flops behind one clock gate follow each other, in the order that their
# group's middle takes on the loop, so that a chain seldom crosses between
# clock tree branches, whose skew would need hold buffers.
proc loop_order {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set groups {}
  set position 0
  foreach unit [concat $north $south] {
    set clock [[[lindex $unit 2 0] findITerm CLK] getNet]
    dict lappend groups $clock [list $position $unit]
    incr position
  }
  set ranked {}
  dict for {clock members} $groups {
    set middle [lindex $members [expr {[llength $members] / 2}] 0]
    lappend ranked [list $middle $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order {*}[lindex $member 1 2]
    }
  }
  return $order
}

# A flop that takes another domain's data trades places with the nearest
# unpaired flop before it that does not.
proc keep_off_end {order foreign second_stage} {
  if {![dict exists $foreign [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![dict exists $foreign $inst] && ![dict exists $second_stage $inst] && $inst ni [dict values $second_stage]} {
      set last [lindex $order end]
      lset order end [lindex $order $index]
      lset order $index $last
      return $order
    }
  }
  error "Every flop of a chain takes another domain's data"
}

# CHAIN ENDS
# A chain's first and last flops are port registers, and the tree step aligns
# only the ungated branch with the mean arrival. A flop behind a clock gate at
# a chain's end was 60 ps late at SS in r12. Each chain therefore starts and
# ends on the ungated flop nearest its pin. Most flops are gated, and some
# strips hold no ungated flop, so such an end comes from a neighbouring chain,
# which takes in return the flop of this chain nearest to it, in its place.
proc is_gated {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set iterm [input_iterm $driver]
  }
}

proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst location} {
  lassign [center $inst] x y
  lassign $location to_x to_y
  return [expr {abs($x - $to_x) + abs($y - $to_y)}]
}

proc nearest {candidates location} {
  set best ""
  foreach inst $candidates {
    set d [distance $inst $location]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

set chains {}
foreach need $clk_lengths {
  lappend chains [keep_off_end [loop_order [take_strip clk_units $need]] $foreign $second_stage]
}

set movable {}
foreach inst $clk_flops {
  if {![dict exists $foreign $inst] && ![dict exists $second_stage $inst] && $inst ni [dict values $second_stage]} {
    dict set movable $inst 1
  }
}
set ungated [lmap inst [dict keys $movable] {expr {[is_gated $inst] ? [continue] : $inst}}]
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [list head "scan_in\[$chain\]"]
  if {$chain < $chain_count - 1 || ![llength $reg_flops]} {
    lappend wanted tail "scan_out\[$chain\]"
  }
  foreach {end pin} $wanted {
    set location [pin_center $pin]
    set flop [nearest [lmap inst $ungated {expr {[dict exists $ends $inst] ? [continue] : $inst}}] $location]
    if {$flop eq ""} {
      error "No ungated flop is left for the $end of scan chain $chain"
    }
    dict set ends $flop 1
    set order [lindex $chains $chain]
    if {$flop ni $order} {
      set other 0
      while {[lsearch -exact [lindex $chains $other] $flop] < 0} {
        if {[incr other] == $chain_count} {
          error "Scan flop [$flop getName] is in no chain"
        }
      }
      set other_order [lindex $chains $other]
      set index [lsearch -exact $other_order $flop]
      set swap [nearest [lmap inst $order {expr {[dict exists $movable $inst] && ![dict exists $ends $inst] ? $inst : [continue]}}] [center $flop]]
      lset chains $other [lreplace $other_order $index $index $swap]
      set order [lsearch -all -inline -exact -not $order $swap]
      puts "Scan chain $chain: $end [$flop getName] taken from chain $other for [$swap getName]"
    } else {
      set order [lsearch -all -inline -exact -not $order $flop]
    }
    if {$end eq "head"} {
      set order [concat [list $flop] $order]
    } else {
      lappend order $flop
    }
    lset chains $chain $order
  }
}
lset chains end [keep_off_end [lindex $chains end] $foreign $second_stage]
if {[llength $clk_units]} {
  error "[llength $clk_units] scan flops were left out of the chains"
}

# The clk_reg flops run toward the last chain's output pin, farthest first.
set last_pin [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"]
set pin_x [[$last_pin getBBox] xMin]
set pin_y [[$last_pin getBBox] yMin]
set ranked {}
foreach unit $reg_units {
  lassign $unit x y members
  lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $members]
}
set reg_order {}
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lappend reg_order {*}[lindex $entry 1]
}
if {[llength $reg_order]} {
  set reg_order [keep_off_end $reg_order $foreign $second_stage]
}

# CELLS
set vt [lindex [split [lindex $::env(HOLD_BUF_CELL) 0] _] end]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]

proc add_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMax]]
}

# The net behind a port's input buffer, where placement added one.
proc port_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# SCAN ENABLE
set enable_net [port_net [$block findBTerm scan_en]]
foreach inst $flops {
  [$inst findITerm SE] connect $enable_net
}

# The enable reaches every scan flop and clock gate. Left to the placer's
# repair, it became a chain of about twenty buffers whose far loads broke the
# slew limit (r12). It gets a tree by location instead: the loads are split in
# halves across the longer side until each group fits a buffer's fanout, and
# the buffers of one level are grouped the same way for the next.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $items $half end] $size]]
}

set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads [concat [center [$iterm getInst]] [list $iterm]]
  }
}
set enable_levels {{BUFx4f 24} {BUFx8 12} {BUFx12f 12} {BUFx12f 12}}
set level 0
while {[llength $enable_loads] > [lindex $enable_levels $level 1]} {
  lassign [lindex $enable_levels $level] cell fanout
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  set next_loads {}
  set index 0
  foreach group [split_groups $enable_loads $fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set buffer [add_cell $master scan_enable_buffer_${level}_$index $location]
    set net [add_net scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next_loads [concat $location [list [$buffer findITerm A]]]
    incr index
  }
  puts "Scan enable: level $level, [llength $enable_loads] loads on $index ${cell}"
  set enable_loads $next_loads
  incr level
}

# STITCHING
set tie_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {$chain == $chain_count - 1 && [llength $reg_order]} {
    set last [lindex $order end]
    set latch [add_cell $latch_master scan_lockup_$chain [center $last]]
    [$latch findITerm D] connect [[$last findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    # The net takes a name apart from the latch's, since Yosys and Icarus refuse
    # a netlist in which an instance and a net share one.
    set latch_net [add_net scan_lockup_out_$chain]
    [$latch findITerm Q] connect $latch_net
    set order [concat $order [list $latch] $reg_order]
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [port_net $input]
  if {$previous_net eq [$input getNet]} {
    set buffer [add_cell $buffer_master scan_in_buffer_$chain [port_location $input]]
    [$buffer findITerm A] connect $previous_net
    set previous_net [add_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous_net
  }

  foreach inst $order {
    if {[is_scan_flop $inst]} {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    } else {
      set previous_net [[$inst findITerm Q] getNet]
    }
  }

  # The port was tied low until now. An output buffer that placement put
  # behind the tie is kept, else one is added.
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {[llength [[$output getNet] getBTerms]] > 1} {
    $output disconnect
    $output connect [add_net scan_out_$chain]
  }
  set output_net [$output getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set input_pin [input_iterm [$driver getInst]]
    lappend tie_cells [[[$input_pin getNet] getFirstOutput] getInst]
    $input_pin disconnect
    $input_pin connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      lappend tie_cells [$driver getInst]
      $driver disconnect
    }
    set buffer [add_cell $buffer_master scan_out_buffer_$chain [port_location $output]]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $output_net
  }

  set length 0
  foreach inst $order {
    incr length [is_scan_flop $inst]
  }
  puts "Scan chain $chain: $length flops"
}

# Tie cells left without a load are removed.
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie getFirstOutput] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $tie
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "Scan stitching: $total flops in $chain_count chains, [llength $reg_flops] on clk_reg"

# SUPPLIES
# Port buffers from placement and the cells added here join the supply nets.
global_connect
