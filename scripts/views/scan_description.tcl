# SESSION
# The settings are read ahead of the flow's variables, because those also hold
# every variable that was given on make's command line when they were written.
set output $::env(VIEWS)/dasyure_eq_scan.txt
set database $::env(VIEWS_ODB)
source $::env(FLOW_VARS)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $database

# SHIFT MODE
# The constraints set globals of their own, so they are read before this
# script sets any but the two above.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Names as they appear in the Verilog netlist, without the database's escapes.
proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# BACK TO A PORT
# The port or tie cell that drives a pin through repeaters and, where allowed,
# clock gates, as {name inversions}.
proc source_of {iterm {through_gates 0}} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[plain [$iterm getInst]]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Net [plain $net] has no driver"
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {$through_gates && [string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      incr inversions [is_inverter $master]
      set iterm [input_of $inst]
    } else {
      return [list [plain $inst] $inversions]
    }
  }
}

# Clock domains are looked up once for each leaf net.
set domain_of_net {}
proc clock_domain {inst} {
  global domain_of_net
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[plain $inst] has an unconnected clock pin"
  }
  if {![dict exists $domain_of_net $net]} {
    dict set domain_of_net $net [lindex [source_of $iterm 1] 0]
  }
  return [dict get $domain_of_net $net]
}

# CHAIN LINKS
# The links that a net reaches through buffers and inverters, each as
# {kind instance-or-port inversions repeaters}, with the repeaters passed on
# the way.
proc links_of {net inversions repeaters} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend links [list flop $inst $inversions $repeaters]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend links [list latch $inst $inversions $repeaters]
    } elseif {[is_repeater $master]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend links {*}[links_of [$output getNet] [expr {$inversions + [is_inverter $master]}] [concat $repeaters [list $inst]]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [list port $bterm $inversions $repeaters]
    }
  }
  return $links
}

# SCAN FLOPS
set scan_flops 0
set other_sequential {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[$master isBlock]} {
    lappend srams [plain $inst]
  } elseif {[$master isSequential] && ![regexp {^(DLL|ICG)} [$master getName]]} {
    lappend other_sequential [plain $inst]
  }
}

# TRACE
# Each scan flop passes its input on inverted at QN, and so does each inverter
# on the way. The lockup latch passes it on unchanged.
set chains {}
set seen {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set inversions 0
  set inverters 0
  set repeaters 0
  set members {}
  set hold 0
  set length 0
  while {1} {
    set links [links_of $net 0 {}]
    if {[llength $links] == 0} {
      error "Chain $chain breaks after $length flops: net [plain $net] reaches no scan input, lockup latch or scan_out"
    }
    if {[llength $links] > 1} {
      error "Chain $chain branches after $length flops: net [plain $net] reaches [llength $links] links"
    }
    lassign [lindex $links 0] kind object count passed
    incr inversions $count
    incr inverters $count
    incr repeaters [llength $passed]
    foreach repeater $passed {
      incr hold [regexp {^hold[0-9]+$} [lindex [split [$repeater getName] /] end]]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "Chain $chain ends on [$object getName], not on scan_out\[$chain\]"
      }
      break
    }
    set name [plain $object]
    if {[dict exists $seen $name]} {
      error "Chain $chain passes $name a second time (first seen in chain [dict get $seen $name])"
    }
    dict set seen $name $chain
    lappend members [list $kind $object $inversions]
    if {$kind eq "flop"} {
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      error "Chain $chain stops at $name, whose output is unconnected"
    }
  }
  lappend chains [list $length $inversions $inverters $repeaters $members]
  incr chained $length
  puts "Chain $chain: $length flops, $inversions inversions ($inverters inverters), $repeaters buffers and inverters ($hold hold buffers)"
}
if {$chained != $scan_flops} {
  error "The chains hold $chained scan flops, but the database has $scan_flops"
}

# DOMAINS ALONG EACH CHAIN
# Runs of flops on one clock, with the lockup latch between them.
set runs_of_chain {}
set latches {}
set ordered {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set runs {}
  foreach member [lindex $chains $chain 4] {
    lassign $member kind inst before
    set domain [clock_domain $inst]
    if {$domain ni {clk clk_reg}} {
      error "[plain $inst] in chain $chain is clocked from $domain"
    }
    if {$kind eq "latch"} {
      lappend runs [list latch [plain $inst]]
      lappend latches [list $chain [plain $inst] [master_of $inst] $domain]
      continue
    }
    if {[llength $runs] && [lindex $runs end 0] eq $domain} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $domain 1]
    }
    lappend ordered [list $chain [plain $inst] $domain $before]
  }
  for {set index 1} {$index < [llength $runs]} {incr index} {
    set previous [lindex $runs [expr {$index - 1}] 0]
    set current [lindex $runs $index 0]
    if {$previous ne "latch" && $current ne "latch" && $previous ne $current} {
      error "Chain $chain passes from $previous to $current without a lockup latch"
    }
  }
  lappend runs_of_chain $runs
}

# CLOCKS IN SHIFT MODE
set clocks {}
foreach name {clk clk_reg} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "Shift mode has no clock $name"
  }
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] {expr {round($edge * 1e12)}}]
  dict set clocks $name [list $period $waveform]
}
if {[dict get $clocks clk] ne [dict get $clocks clk_reg]} {
  error "clk and clk_reg are not in phase in shift mode: [dict get $clocks clk] against [dict get $clocks clk_reg]"
}

# RESETS
# Each reset port is held at the level that leaves the asynchronous set and
# reset pins it reaches inactive. Every such pin, tied ones included, must then
# be 1.
proc check_high {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "STA has no pin [string map {\\ ""} $name]"
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "1"} {
    error "[string map {\\ ""} $name] is $value in shift mode, not 1"
  }
}

set resets {}
set reset_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESETN SETN}} {
      continue
    }
    lappend reset_pins $iterm
    lassign [source_of $iterm] source inversions
    if {[$block findBTerm $source] eq "NULL"} {
      continue
    }
    set level [expr {$inversions % 2 ? 0 : 1}]
    if {[dict exists $resets $source] && [dict get $resets $source level] != $level} {
      error "Reset $source reaches its pins with both polarities"
    }
    dict set resets $source level $level
    dict update resets $source entry {
      dict incr entry pins
    }
  }
}
if {![dict size $resets]} {
  error "No port reaches an asynchronous set or reset pin"
}
dict for {port entry} $resets {
  set_case_analysis [dict get $entry level] [get_ports $port]
}
foreach iterm $reset_pins {
  check_high $iterm
}

# SHIFT ENABLE
set enable_pins 0
set gate_pins 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr enable_pins
  } elseif {[string match ICG* [master_of $inst]]} {
    incr gate_pins
  } else {
    continue
  }
  check_high [$inst findITerm SE]
}

# DESCRIPTION
set file [open $output.new w]
puts $file "# Generated by scripts/views/scan_description.tcl from $database. Do not edit."
puts $file "# Instance names as in dasyure_eq.v. Positions count from the scan input."
puts $file ""
puts $file "TEST MODE"
puts $file [format "%-12s %-10s %s" Signal Shift Note]
puts $file [format "%-12s %-10s %s" scan_en 1 \
  "SE of $enable_pins scan flops and test enable of $gate_pins clock gates, all 1 in shift mode"]
foreach name {clk clk_reg} {
  lassign [dict get $clocks $name] period waveform
  puts $file [format "%-12s %-10s %s" $name "[format %g [expr {1e6 / $period}]] MHz" \
    "period [format %g $period] ps, rises at [lindex $waveform 0] ps, falls at [lindex $waveform 1] ps"]
}
dict for {port entry} $resets {
  set level [dict get $entry level]
  set pins [dict get $entry pins]
  puts $file [format "%-12s %-10s %s" $port $level \
    "held inactive, reaches $pins asynchronous set and reset pins, active [expr {$level ? "low" : "high"}]"]
}
puts $file ""
puts $file "Not scanned: [llength $other_sequential] flops ([join [lsort $other_sequential] {, }])"
puts $file "Not scanned: [llength $srams] SRAMs ([join [lsort $srams] {, }])"
puts $file ""

puts $file "CHAINS"
puts $file "# Output compares the bit at the scan output with the bit that entered the chain as many"
puts $file "# shifts before as the chain has flops. Repeaters counts the buffers and inverters on the"
puts $file "# chain's path, port buffers and hold buffers included."
puts $file [format "%-5s  %-11s  %-12s  %5s  %10s  %9s  %9s  %-12s  %s" \
  Chain "Scan in" "Scan out" Flops Inversions Inverters Repeaters Output "Clock domains from scan in"]
set lockup {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] length inversions inverters repeaters
  set parts {}
  foreach run [lindex $runs_of_chain $chain] {
    lassign $run what value
    lappend parts [expr {$what eq "latch" ? "lockup latch" : "$what $value"}]
  }
  puts $file [format "%-5s  %-11s  %-12s  %5d  %10d  %9d  %9d  %-12s  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $length $inversions $inverters $repeaters [expr {$inversions % 2 ? "inverted" : "not inverted"}] [join $parts {, }]]
}
puts $file [format "%-5s  %-11s  %-12s  %5d  %10s  %9s  %9d" Total "" "" $chained "" "" \
  [tcl::mathop::+ {*}[lmap entry $chains {lindex $entry 3}]]]
puts $file ""

puts $file "LOCKUP LATCHES"
puts $file [format "%-5s  %-16s  %-20s  %s" Chain Instance Cell Clock]
foreach latch $latches {
  lassign $latch chain name master domain
  puts $file [format "%-5s  %-16s  %-20s  %s" $chain $name $master "$domain, open while $domain is low"]
}
puts $file ""

puts $file "ORDER"
puts $file "# Inversions counts the inversions between the scan input and the flop's D, so the flop"
puts $file "# holds the scan input bit inverted when it is odd."
puts $file [format "%-5s  %8s  %10s  %-7s  %s" Chain Position Inversions Clock Instance]
set position 0
set previous_chain -1
foreach entry $ordered {
  lassign $entry chain name domain before
  if {$chain != $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  incr position
  puts $file [format "%-5s  %8d  %10d  %-7s  %s" $chain $position $before $domain $name]
}
close $file
file rename -force $output.new $output
puts "Scan description: $chain_count chains of $chained scan flops written to $output"
