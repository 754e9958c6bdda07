read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# ENGINE CLOCK GATES BYPASSED
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_engine/* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  incr bypassed
}

# REPEATERS MOVED TO SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV).*_ASAP7_75t_[LR]$} $name]} {
    regsub {_[LR]$} $name _SL slvt
    $inst swapMaster [$db findMaster $slvt]
    incr swapped
  }
}

puts "bypassed $bypassed engine clock gates, moved $swapped repeaters to SLVT"
write_db $::env(BAD_ODB)
