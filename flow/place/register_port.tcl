# REGISTER PORT FLOPS
# The register port's capture and launch flops, and any repeater between them
# and their pins, move next to their pins, where
# the legalizer then puts them, so that the paths behind the port buffers are
# a few microns long and the models' register port entries hardly depend on
# the route. Global placement had put some of them 20 um away. The sample and
# LLR ports are left to placement, since their flops sit on the compute
# clock's critical paths.
set block [ord::get_db_block]
set pull_row_height 3

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
    return NULL
  }
  return [lindex $loads 0]
}

# The flop behind an input pin or ahead of an output pin, with the repeaters
# between them that serve that pin alone, at most two.
proc port_path {bterm} {
  set net [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 3} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set iterm [single_load $net]
      if {$iterm eq "NULL"} {
        return {}
      }
    } else {
      set iterm [$net getFirstOutput]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {$iterm eq "NULL" || [llength $loads] > 1 || [llength [$net getBTerms]] > 1} {
        return {}
      }
    }
    set inst [$iterm getInst]
    lappend path $inst
    if {[[$inst getMaster] isSequential]} {
      return $path
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other isInputSignal] != [$iterm isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return {}
}

set row_height [[lindex [$block getRows] 0] getBBox]
set pull_y [expr {[[$block getCoreArea] yMin] + $pull_row_height * [$row_height dy]}]
set pulled 0
set left {}
foreach bterm [$block getBTerms] {
  if {![string match reg_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
    continue
  }
  set path [port_path $bterm]
  if {![llength $path]} {
    lappend left [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  foreach inst $path {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] $pull_y
  }
  incr pulled
}
puts "Register port: $pulled flops and their repeaters moved to their pins, [llength $left] pins with no single flop ([join $left { }])"
