set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# SESSION
source $::env(FLOW_VARS)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "Checking [$block getName] in mode $mode"

# CONSTRAINTS THAT MATCH NOTHING
# Each pattern of an object query in the SDC must find something, unless the
# query says -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [format {
    set found [checked_%1$s {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    if {"-of_objects" in $args || ![llength $args]} {
      set patterns [list $args]
    } else {
      set patterns [lmap pattern [lindex $args end] {concat [lrange $args 0 end-1] [list $pattern]}]
    }
    foreach query $patterns {
      if {![llength [checked_%1$s -quiet {*}$query]]} {
        fail "%1$s $query matches nothing"
      }
    }
    return $found
  } $command]
}
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(DASYURE_SDC)
}

# UNCONSTRAINED ENDPOINTS
# The asynchronous resets have no input delay by design, so that check is left
# out. In shift mode OpenSTA passes no clock edge through a clock gate whose
# test enable is held at 1, so every gated register would read as unclocked
# there. Shift mode is judged by sign-off alone.
if {$mode ne "shift" && ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fail "check_setup reports unconstrained endpoints, unclocked registers, loops or clock faults"
}

if {$mode eq "flow"} {
  # MACROS
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "Macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "Macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "Macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second || [$first getName] > [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "Macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # SUPPLY CONNECTIONS
  # Every supply pin is on a net of its kind, the grid is one piece on each net,
  # and each macro supply pin has a via of its net landing on it.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net}]} {
      fail "The $net grid is not connected"
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set landed 0
      foreach swire [[$iterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$via getBottomLayer] eq $layer && [$sbox xMin] < [$rect xMax] && [$rect xMin] < [$sbox xMax]
                && [$sbox yMin] < [$rect yMax] && [$rect yMin] < [$sbox yMax]} {
              set landed 1
            }
          }
        }
      }
      if {!$landed} {
        fail "Macro supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
      }
    }
  }
}

# VERDICT
if {[llength $failures]} {
  error "[llength $failures] placed-design checks failed in mode $mode"
}
puts "PASS: placed-design checks in mode $mode"
