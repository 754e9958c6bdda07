read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ONE PORT BUFFER MOVED AND OPENED TO REPAIR
set net [[$block findBTerm {reg_wdata[3]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
$buffer setPlacementStatus PLACED
$buffer setDoNotTouch 0
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {$y + 10 * [$block getDbUnitsPerMicron]}]
puts "moved [$buffer getName] 10 um north"
write_db $::env(BAD_ODB)
