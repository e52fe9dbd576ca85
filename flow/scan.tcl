source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH
# The scan flop is made anew under the old name and in the old region, because the two masters differ in
# their pins. SE goes to scan_en at once, and SI stays open until the chains are stitched after global
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} continue
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $cell] && ![string match DFFASRHQN* $cell]} {
    puts "scan: [$inst getName] has no scan twin ($cell)"
    incr left
  }
}
puts "scan: $swapped flops swapped to SDFH, $left left without a twin"
if {$left} {
  error "scan: flops without a scan twin"
}

write_db $::env(STAGE_DIR)/3_scan.odb
write_def $::env(STAGE_DIR)/3_scan.def
