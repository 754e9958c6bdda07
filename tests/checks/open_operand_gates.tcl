read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# LANE OPERAND B GATES HELD OPEN
set tie [$db findMaster TIEHIx1_ASAP7_75t_R]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]
      || ![string match {u_engine/gen_lane*.u_lane/u_gate_op_b/*} [$inst getName]]} {
    continue
  }
  set high [odb::dbInst_create $block $tie operand_open_$opened]
  set net [odb::dbNet_create $block operand_open_net_$opened]
  [$high findITerm H] connect $net
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
  incr opened
}

puts "held $opened lane operand B clock gates open"
write_db $::env(BAD_ODB)
