# SRAM CLOCK PINS
# Each SRAM gets a copy of the leaf buffer that clocks its partner, driven from
# the same net and placed beside it, so that it sees the register tree's
# latency without loading that leaf. Where the partner's clock comes straight
# from a clock gate or the port, the SRAM shares its net.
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
  set name sram_clock_[string map {/ _} [file dirname $sram]]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  $buffer setLocation {*}[$driver getLocation]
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
  puts "SRAM $sram: clocked by $name beside [$driver getName]"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DASYURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
