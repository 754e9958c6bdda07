set chain_count 12

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The chain links that a net reaches, through buffers and inverters, each as
# {kind instance-or-port inversions}.
proc links_of {net inversions} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend links [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend links [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set inverting [string match INV* $master]
        lappend links {*}[links_of [$output getNet] [expr {$inversions + $inverting}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend links [list port $bterm $inversions]
    }
  }
  return $links
}

if {[catch {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set out_dir $::env(SCAN_DIR)

  # CHAINS
  # Each scan flop passes its input on inverted at QN, and so does each
  # inverter on the way. The lockup latch adds no cycle, since it opens
  # while the clock is low.
  set lengths {}
  set inverted {}
  set seen {}
  set flop_count 0
  foreach inst [$block getInsts] {
    incr flop_count [is_scan_flop $inst]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    while 1 {
      set links [links_of $net 0]
      if {[llength $links] != 1} {
        error "chain $chain branches or breaks after $length flops ([llength $links] links)"
      }
      lassign [lindex $links 0] kind object count
      incr inversions $count
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends on [$object getName]"
        }
        break
      }
      if {[dict exists $seen [$object getName]]} {
        error "chain $chain passes [$object getName] twice"
      }
      dict set seen [$object getName] $chain
      if {$kind eq "flop"} {
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        error "chain $chain stops at [$object getName], whose output is unconnected"
      }
    }
    lappend lengths $length
    lappend inverted [expr {$inversions % 2}]
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
  }
  set chained [tcl::mathop::+ {*}$lengths]
  if {$chained != $flop_count} {
    error "[expr {$flop_count - $chained}] of $flop_count scan flops are in no chain"
  }

  # BENCH PARAMETERS
  # Written as functions, since Icarus takes no array parameter.
  set file [open $out_dir/scan_chains.svh w]
  puts $file "localparam int CHAINS = $chain_count;"
  puts $file "function automatic int chain_length(int chain);"
  puts $file "  case (chain)"
  foreach length $lengths index [lsearch -all $lengths *] {
    puts $file "    $index: return $length;"
  }
  puts $file "    default: return 0;"
  puts $file "  endcase"
  puts $file "endfunction"
  puts $file "function automatic bit chain_inverted(int chain);"
  puts $file "  case (chain)"
  foreach flag $inverted index [lsearch -all $inverted *] {
    puts $file "    $index: return $flag;"
  }
  puts $file "    default: return 0;"
  puts $file "  endcase"
  puts $file "endfunction"
  close $file
} message]} {
  puts "FAIL: $message"
  exit 1
}
puts "traced [llength $lengths] chains of $chained flops"
