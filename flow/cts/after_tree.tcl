# SRAM CLOCK PINS
# Each SRAM gets a copy of the leaf buffer that clocks its partner, driven from
# the same net, so that it sees the register tree's latency without loading
# that leaf. Where the partner's clock comes straight from a clock gate or the
# port, the SRAM shares its net. The copy sits at the SRAM's clock pin, because
# beside the leaf it drove up to 165 ps of clock slew at TT into the pin.
set block [ord::get_db_block]
dict for {sram flop} $::sram_clock_partner {
  set leaf [[[$block findInst $flop] findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set clock_pin [[$block findInst $sram] findITerm clk]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    $clock_pin connect $leaf
    puts "SRAM $sram: clocked from [$leaf getName]"
    continue
  }
  # The buffer and its net take different names, since a net named like an
  # instance is not legal Verilog and gets no parasitics from a SPEF.
  set name sram_clock_[string map {/ _} [file dirname $sram]]
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  set pin_box [lindex [$clock_pin getGeometries] 0 1]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $clock_pin connect $net
  puts "SRAM $sram: clocked by ${name}_buffer, a copy of [$driver getName]"
}

# LEAF SPAN
# A gated branch with few registers spread over the block got leaf clusters
# 90 um across, whose far pins broke the 60 ps clock slew limit at typical
# (u_update_ctrl's SRAM strobes, r09 and r12). Registers further than the span
# from their leaf buffer move to a copy of it, driven from the same net. Far
# registers are grouped so that each group lies within the span of its first
# member, and each group gets its own copy at its centre. A leaf is any buffer
# that drives register clock pins, since the tree builder's own net repair also
# adds buffers that end up as leaves (wire11432 drove SRAM strobes 105 um away
# at 124 ps in the first build of the port boundary).
set span [expr {40 * [$block getDbUnitsPerMicron]}]
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set split 0
foreach leaf [$block getInsts] {
  if {![string match BUF* [[$leaf getMaster] getName]] || [$leaf getFirstOutput] eq "NULL"} {
    continue
  }
  set leaf_net [[$leaf getFirstOutput] getNet]
  if {$leaf_net eq "NULL" || ![drives_clock_pins $leaf_net]} {
    continue
  }
  lassign [inst_center $leaf] leaf_x leaf_y
  set far {}
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [inst_center [$iterm getInst]] x y
    if {[[[$iterm getInst] getMaster] isSequential] && abs($x - $leaf_x) + abs($y - $leaf_y) > $span} {
      lappend far [list $x $y $iterm]
    }
  }
  if {![llength $far] || [llength $far] == $loads} {
    continue
  }

  set groups {}
  foreach item [lsort -integer -index 0 $far] {
    lassign $item x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $span} {
        lset groups $index [concat [lindex $groups $index] [list $item]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $item]
    }
  }

  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set name leaf_copy_$split
    set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts "Leaf span: [llength $group] of $loads loads of [$leaf getName] moved to ${name}_buffer"
    incr split
  }
}
puts "Leaf span: $split leaf buffer copies"

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# PORT REGISTERS
# The step moves the ungated branch, so the SDC is read again after it, and its
# budgets count from a register at the new mean. Read before the step only, the
# budgets kept a reference register that was 6 ps off the routed mean, which
# took that much hold from the input ports (r12, ECO with either SDC).
source [file join [file dirname [info script]] port_registers.tcl]
estimate_parasitics -placement
read_sdc $::env(DASYURE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
