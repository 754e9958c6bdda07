if {[catch {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  # NAMES
  # A net named like an instance is not legal Verilog, so it is renamed in
  # this session only.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      puts "note: net [$net getName] shares its name with an instance, written as [$net getName]_net"
      $net rename [$net getName]_net
    }
  }

  # Activity files admit no slash in a name, so for power the instances
  # and inner nets take plain names from their database ids.
  if {[info exists ::env(PLAIN_NAMES)] && $::env(PLAIN_NAMES)} {
    foreach inst [$block getInsts] {
      $inst rename i[$inst getId]
    }
    foreach net [$block getNets] {
      if {![llength [$net getBTerms]]} {
        $net rename n[$net getId]
      }
    }
  }

  # CELLS WITHOUT SIGNALS
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }

  write_verilog -remove_cells $physical $::env(NETLIST)
} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "wrote [llength [$block getInsts]] instances less [llength $physical] physical masters to $::env(NETLIST)"
