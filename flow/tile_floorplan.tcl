source flow/load.tcl
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# square outline
# The width is a multiple of 0.432 um and the height of 0.54 um, so that the tile lands on the top's
# sites, M5 tracks and row pairs in either orientation.
set margin $::env(CORE_MARGIN)
set core_area [expr {$cell_area * (1 + $::env(PLACE_GROWTH) / 100.0) * 100.0 / $::env(CORE_UTILIZATION)}]
set side [expr {sqrt($core_area) + 2 * $margin}]
set width [expr {ceil($side / 0.432) * 0.432}]
set height [expr {ceil($side / 0.54) * 0.54}]
puts [format "floorplan: cell area %.1f um2 with scan flops, die %.3f x %.3f um" $cell_area $width $height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pin order along the south edge
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set order [bits scan_in]
lappend order ld_valid {*}[bits ld_group] {*}[bits ld_column]
lappend order core_rst_n core_clk scan_en pt_valid
set enable [bits pt_enable]
set rank [bits pt_rank]
for {set port 0} {$port < [llength $enable]} {incr port} {
  lappend order [lindex $enable $port] {*}[lrange $rank [expr {7 * $port}] [expr {7 * $port + 6}]]
}
lappend order {*}[bits pt_syndrome] hit {*}[bits scan_out]

set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort $order]} {
  error "pin order lists [llength $order] of [llength $ports] ports"
}

# south edge pins on M5 tracks, spread over the middle of the edge
set layer $::env(PIN_LAYER)
set track 0.048
set offset 0.012
set count [llength $order]
set pitch [expr {floor(0.8 * $width / $count / $track) * $track}]
set start [expr {$offset + round(($width - ($count - 1) * $pitch) / 2 / $track) * $track}]
set x $start
foreach pin $order {
  place_pin -pin_name $pin -layer $layer -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# well taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(STAGE_DIR)/2_floorplan.odb
write_def $::env(STAGE_DIR)/2_floorplan.def
