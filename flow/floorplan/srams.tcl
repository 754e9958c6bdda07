# SRAM QUERY
# Returns {index instance} for every instance of the master, numbered by its
# wrapper's instance name (u_window2/u_ram gives 2).
proc find_srams {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "(^|/)${wrapper}(\[0-9\]+)/u_ram$" [$inst getName] -> _ index]} {
      error "$master_name instance [$inst getName] is not inside a $wrapper wrapper"
    }
    dict set found $index $inst
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc expect_srams {srams count what} {
  if {[dict size $srams] != $count} {
    error "Expected $count $what SRAMs, found [dict size $srams]"
  }
}
