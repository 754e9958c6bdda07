# PORT REGISTERS
# Registers whose data pins reach a port through logic, found from the
# database. scan_en is left out, since both modes hold it by case analysis.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "scan_en"} {
      continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] ni {CLK SE}} {
            dict set found [$inst getName] [$inst findITerm CLK]
          }
          continue
        }
        set toward [expr {[$bterm getIoType] eq "INPUT" ? "isOutputSignal" : "isInputSignal"}]
        if {[$iterm $toward]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other $toward] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

