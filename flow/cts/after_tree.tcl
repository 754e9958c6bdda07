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

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# PORT REGISTERS
# The edit leaves the placement parasitics stale, so they are estimated again
# before the repair.
source [file join [file dirname [info script]] port_registers.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
