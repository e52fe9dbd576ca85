source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $::env(FAULT_PIN)]
if {$bterm eq "NULL"} {
  puts "fault: no port $::env(FAULT_PIN)"
  exit 1
}

# the pin keeps its layer and size, on the edge across the die
set pins [$bterm getBPins]
set box [lindex [[lindex $pins 0] getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
foreach pin $pins {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$pin setPlacementStatus PLACED

write_db $::env(FAULT_DB)
puts "fault: $::env(FAULT_PIN) moved to the north edge of $::env(FAULT_DB)"
