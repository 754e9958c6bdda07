# SCAN FLOPS
# Each plain rising-edge flop is replaced by the scan flop of the same drive and
# threshold, under its own name. odb refuses swapMaster between masters with
# different pins, so the scan flop is created anew and takes over the nets.
# The reset synchronizers' asynchronous-reset flops have no scan twin and stay.
set db [ord::get_db]
set block [ord::get_db_block]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQx4|DFFLQ)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no rising-edge scan twin."
  }
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "No scan master SDFHx${drive}_$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr replaced
}
puts "Scan replacement: $replaced flops replaced"
