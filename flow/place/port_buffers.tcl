# PORT BUFFERS
# Every signal port other than the two clocks has one buffer of its own, fixed
# in the lowest free row site under its pin. The buffer and the net between it
# and the pin are kept from repair, so hold buffers and fanout trees go behind
# the port buffer. The port's load and drive are then those of one cell and
# about a micron of wire, whatever the route inside does (release 1.0 left the
# inputs to repair, and a route a few microns longer moved the models' register
# port entries by more than the rebuild tolerance).
set db [ord::get_db]
set block [ord::get_db_block]
set ::port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set clock_ports {clk clk_reg}

proc signal_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

# An input whose only load is a buffer, or an output whose only connection is a
# buffer's output, keeps that buffer. Any other port gets a new one.
proc port_buffer {bterm} {
  set buffer_master $::port_buffer_master
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set iterms [signal_iterms $net]
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isInputSignal] && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      return [[lindex $iterms 0] getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set inside [odb::dbNet_create $block port_${name}_buffered]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    return $buffer
  }
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return [[lindex $iterms 0] getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inside [odb::dbNet_create $block port_${name}_unbuffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $inside
  [$buffer findITerm Y] connect $net
  return $buffer
}

# FREE SITES
# Only fixed cells count, since the rest are still where global placement left
# them and the legalizer works around the fixed ones.
set ::port_rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set ::port_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_is_free {y x_min x_max} {
  if {![dict exists $::port_taken $y]} {
    return 1
  }
  foreach span [dict get $::port_taken $y] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The nearest free site to x, searched row by row from the south edge. The
# outermost pins lie a little beyond the ends of the rows under them.
proc place_at_edge {inst x} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach entry $::port_rows {
    lassign $entry y row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
      continue
    }
    set first [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set first [expr {max([$box xMin], min($first, [$box xMax] - $width))}]
    for {set step 0} {$step <= 40} {incr step} {
      foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax] || ![site_is_free $y $left [expr {$left + $width}]]} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend ::port_taken $y [list $left [expr {$left + $width}]]
        return
      }
    }
  }
  error "No free site near x = $x for [$inst getName]"
}

set buffers [dict create]
set unused {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && ![llength [signal_iterms $net]]} {
    lappend unused [$bterm getName]
    continue
  }
  set buffer [port_buffer $bterm]
  set box [$bterm getBBox]
  place_at_edge $buffer [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set buffers [$bterm getName] $buffer
}

# The supplies are joined first, since global_connect skips a cell that is kept from changes.
global_connect
dict for {name buffer} $buffers {
  $buffer setDoNotTouch 1
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
puts "Port buffers: [dict size $buffers] fixed at their pins, [llength $unused] inputs without a load ([join $unused { }])"
