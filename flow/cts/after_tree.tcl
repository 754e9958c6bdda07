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
# from their leaf buffer move to a copy of it at their centre, driven from the
# same net.
set span [expr {40 * [$block getDbUnitsPerMicron]}]
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_* [$leaf getName]] || [$leaf getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [inst_center $leaf] leaf_x leaf_y
  set far {}
  set loads 0
  foreach iterm [[[$leaf getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [inst_center [$iterm getInst]] x y
    if {[[[$iterm getInst] getMaster] isSequential] && abs($x - $leaf_x) + abs($y - $leaf_y) > $span} {
      lappend far $iterm
    }
  }
  if {![llength $far] || [llength $far] == $loads} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name leaf_copy_$split
  set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Leaf span: [llength $far] of $loads loads of [$leaf getName] moved to ${name}_buffer"
  incr split
}
puts "Leaf span: $split leaf buffers copied"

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
