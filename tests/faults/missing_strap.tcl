source flow/load.tcl

set block [ord::get_db_block]
set net [$block findNet $::env(FAULT_NET)]
if {$net eq "NULL"} {
  puts "fault: no net $::env(FAULT_NET)"
  exit 1
}

# the westmost strap of the net on the layer
set strap ""
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(FAULT_LAYER)} continue
    if {$strap eq "" || [$box xMin] < [$strap xMin]} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  puts "fault: $::env(FAULT_NET) has no strap on $::env(FAULT_LAYER)"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set place [format "%.2f to %.2f um" [expr {double([$strap xMin]) / $units}] [expr {double([$strap xMax]) / $units}]]
odb::dbSBox_destroy $strap

write_db $::env(FAULT_DB)
puts "fault: $::env(FAULT_NET) strap on $::env(FAULT_LAYER) at x $place removed from $::env(FAULT_DB)"
