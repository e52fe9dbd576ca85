source flow/load.tcl

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match $::env(FAULT_REGISTERS) [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  $clock disconnect
  incr count
}
if {!$count} {
  puts "fault: no clocked register matches $::env(FAULT_REGISTERS)"
  exit 1
}

write_db $::env(FAULT_DB)
puts "fault: $count registers $::env(FAULT_REGISTERS) cut from their clock in $::env(FAULT_DB)"
