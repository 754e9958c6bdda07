set gated_limit_pct 90.0
set slvt_limit_pct 25.0

proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc trace_clock {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      return open
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    # A gate whose enable is tied high passes every edge and counts as a buffer.
    if {[string match ICG* $master]} {
      set enable [[$inst findITerm ENA] getNet]
      if {$enable eq "NULL" || ![tied_high $enable]} {
        return gate
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "logic $master"
    }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
}

if {[catch {
  # DATABASE
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set database [file tail $::env(CHECK_ODB)]

  # FLOPS BEHIND CLOCK GATES
  set flops 0
  set gated 0
  set sources {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      error "flop [$inst getName] ($master) has no CLK pin"
    }
    set source [trace_clock $clock]
    dict incr sources $source
    if {$source eq "gate"} {
      incr gated
    } elseif {$source eq "open"} {
      error "the clock of [$inst getName] is not driven"
    }
  }
  if {$flops == 0} {
    error "$database holds no flops"
  }
  set gated_pct [expr {100.0 * $gated / $flops}]
  dict for {source count} $sources {
    puts "flops clocked from $source: $count"
  }
  puts "FIGURE gated_flop_share_pct [format %.2f $gated_pct]"

  # SLVT SHARE
  # Taps, fillers and decaps carry no logic and are left out, as are the SRAMs.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  puts "cells $cells, SLVT $slvt"
  puts "FIGURE slvt_cell_share_pct [format %.2f $slvt_pct]"
} message]} {
  puts "FAIL: $message"
  exit 1
}

# VERDICT
set misses 0
if {$gated_pct < $gated_limit_pct} {
  puts "FAIL: [format %.2f $gated_pct]% of flops are behind clock gates, at least $gated_limit_pct% required"
  puts "PENDING: clock_gating_share  [format %.1f $gated_pct]% of $flops flops behind clock gates in $database"
  incr misses
}
if {$slvt_pct > $slvt_limit_pct} {
  puts "FAIL: [format %.2f $slvt_pct]% of cells are SLVT, at most $slvt_limit_pct% allowed"
  puts "PENDING: slvt_share  [format %.1f $slvt_pct]% of $cells cells are SLVT in $database"
  incr misses
}
if {$misses} {
  exit 1
}
puts "PASS: clock gating and SLVT share"
