source flow/load.tcl

set block [ord::get_db_block]
set inst [$block findInst $::env(FAULT_INSTANCE)]
if {$inst eq "NULL"} {
  puts "fault: no instance $::env(FAULT_INSTANCE)"
  exit 1
}
set shift [expr {round($::env(FAULT_SHIFT_UM) * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y

# the floorplan locks the macros, so the lock is lifted for the move and set again
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus $status

write_db $::env(FAULT_DB)
puts "fault: $::env(FAULT_INSTANCE) moved $::env(FAULT_SHIFT_UM) um east in $::env(FAULT_DB)"
