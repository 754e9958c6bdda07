read_db $::env(CHECK_ODB)
set db [ord::get_db]

# EVERY CELL MOVED TO SLVT
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
    set slvt [$db findMaster ${stem}SL]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
      incr swapped
    }
  }
}

puts "moved $swapped cells to SLVT"
write_db $::env(BAD_ODB)
