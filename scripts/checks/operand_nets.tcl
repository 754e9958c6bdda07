if {[catch {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  # QUERIES
  # Each line gives a unit kind, a pattern for the unit's path, the clock
  # gate of its product registers and the multiplier instances in the unit.
  set queries {}
  set file [open $::env(OPERAND_QUERIES)]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields]} {
      lappend queries $fields
    }
  }
  close $file

  # STORAGE CELLS
  # A cell with a clock pin holds state, and so does a macro.
  set storage {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set clocked [$master isBlock]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      dict set storage [$master getName] $clocked
    }
  }

  # PATHS
  # Hierarchical names keep escaped brackets in the database, and they are
  # written with dots between levels as in the RTL.
  set paths {}
  foreach inst [$block getInsts] {
    dict set paths $inst [string map {\\ {} / .} [$inst getName]]
  }

  set output [open $::env(OPERAND_NETS) w]
  foreach query $queries {
    lassign $query kind pattern gate
    set multipliers [lrange $query 3 end]

    # PRODUCT CLOCK GATES
    set gates {}
    dict for {inst path} $paths {
      if {[string match ICG* [[$inst getMaster] getName]]
          && [regexp "^($pattern)\\.$gate\\.\[^.\]+\$" $path -> unit]} {
        if {[dict exists $gates $unit]} {
          error "$unit.$gate holds more than one clock gate cell"
        }
        dict set gates $unit $inst
      }
    }
    if {![dict size $gates]} {
      error "no $kind unit has a clock gate cell under $pattern.$gate"
    }

    dict for {unit icg} $gates {
      set enable [[$icg findITerm ENA] getNet]
      if {$enable eq "NULL"} {
        error "the enable of [dict get $paths $icg] is not connected"
      }

      # PRODUCT REGISTERS
      # The gated clock reaches them through the buffers of the clock tree.
      set registers {}
      set nets [list [[$icg findITerm GCLK] getNet]]
      set seen {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[dict get $storage [[$inst getMaster] getName]]} {
            dict set registers $inst 1
          } else {
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal]} {
                lappend nets [$pin getNet]
              }
            }
          }
        }
      }
      if {![dict size $registers]} {
        error "no register is clocked by [dict get $paths $icg]"
      }

      # MULTIPLIER CELLS
      # Named multiplier instances give their cells by path. A multiplier
      # written inline is the logic ahead of the product registers' D pins,
      # back to the registers that feed it.
      set cells {}
      set operands {}
      if {[llength $multipliers]} {
        foreach multiplier $multipliers {
          set prefix $unit.$multiplier.
          set found 0
          dict for {inst path} $paths {
            if {[string equal -length [string length $prefix] $prefix $path]} {
              dict set cells $inst 1
              incr found
            }
          }
          if {!$found} {
            error "no cell under $unit.$multiplier"
          }
        }
        dict for {inst flag} $cells {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
              continue
            }
            set inside 0
            foreach pin [$net getITerms] {
              if {[$pin isOutputSignal] && [dict exists $cells [$pin getInst]]} {
                set inside 1
              }
            }
            if {!$inside} {
              dict set operands $net 1
            }
          }
        }
      } else {
        set nets {}
        dict for {inst flag} $registers {
          set data [$inst findITerm D]
          if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            error "product register [dict get $paths $inst] has no connected D pin"
          }
          lappend nets [$data getNet]
        }
        set seen {}
        while {[llength $nets]} {
          set nets [lassign $nets net]
          if {[dict exists $seen $net]} {
            continue
          }
          dict set seen $net 1
          set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}]
          if {[llength $drivers] != 1} {
            error "net [$net getName] ahead of the $kind products has [llength $drivers] drivers"
          }
          set driver [lindex $drivers 0]
          if {[dict get $storage [[$driver getMaster] getName]]} {
            dict set operands $net 1
            continue
          }
          dict set cells $driver 1
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
      if {![dict size $operands]} {
        error "no operand net found for $kind $unit"
      }

      # NAMES IN THE WRITTEN NETLIST
      # The export gives inner nets plain names from their ids.
      puts $output "unit $kind $unit [dict size $registers] [dict size $cells]"
      foreach {role nets} [list enable [list $enable] operand [dict keys $operands]] {
        foreach net $nets {
          set written n[$net getId]
          if {[llength [$net getBTerms]]} {
            set written [string map {\\ {}} [$net getName]]
          }
          puts $output "$role $kind $unit [string map {\\ {} / .} [$net getName]] $written"
        }
      }
    }
  }
  close $output
} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "wrote the operand nets of [llength $queries] multiplier kinds to $::env(OPERAND_NETS)"
