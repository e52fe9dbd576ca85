source flow/load.tcl
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# macros by master
# A tile's lane is read from the top scan input wired to its first chain (scan_in[3t] reaches lane t),
# so that lanes 2c and 2c+1 share column c and its spine slot.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    orbg_tile {
      set lane ""
      foreach bterm [[[$inst findITerm {scan_in[0]}] getNet] getBTerms] {
        regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index
        set lane [expr {$index / 3}]
      }
      if {$lane eq ""} {
        error "floorplan: no scan input wired to [$inst getName]"
      }
      lappend tiles [list $lane $inst]
    }
    fakeram7_128x64 {
      lappend srams $inst
    }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $tiles] < 2 || [llength $tiles] % 2 || [llength $srams] != 4} {
  error "floorplan: [llength $tiles] tiles and [llength $srams] SRAMs"
}
set columns [expr {[llength $tiles] / 2}]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# outline
# The width follows from the tile columns, the channels between them and the die margins, and the
# height from the aspect ratio. The spine takes what the two tile rows leave.
set channel $::env(TILE_CHANNEL)
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set width [expr {2 * $margin_x + $columns * $tile_width + ($columns - 1) * $channel}]
set height [expr {ceil($width / $::env(DIE_ASPECT) / 0.54) * 0.54}]
set spine_bottom [expr {$margin_y + $tile_height}]
set spine_top [expr {$height - $margin_y - $tile_height}]
puts [format "floorplan: %d tiles of %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um high" \
  [llength $tiles] $tile_width $tile_height $width $height [expr {$spine_top - $spine_bottom}]]

set inset $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tile rows
# Lane 2c sits in the north row, placed R0, and lane 2c+1 below it in the south row, placed MX, so
# that both pin edges face the spine.
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$margin_x + $column * ($tile_width + $channel)}]
  place_macro -macro_name [[lindex $tiles [expr {2 * $column}]] getName] \
    -location [list $x [expr {$height - $margin_y - $tile_height}]] -orientation R0
  place_macro -macro_name [[lindex $tiles [expr {2 * $column + 1}]] getName] \
    -location [list $x $margin_y] -orientation MX
}

# SRAMs at the centre of the spine
# Two pairs stand on either side of a gap for the load sequencer, the west pair mirrored so that the
# pins of all four face the gap.
set middle_x [expr {$width / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set gap $::env(SRAM_GAP)
set stack $::env(SRAM_STACK_GAP)
set west_x [snap [expr {$middle_x - $gap / 2 - $sram_width}] 0.432]
set east_x [snap [expr {$middle_x + $gap / 2}] 0.432]
set low_y [snap [expr {$middle_y - $stack / 2 - $sram_height}] 0.54]
set high_y [snap [expr {$middle_y + $stack / 2}] 0.54]
foreach inst $srams x [list $west_x $west_x $east_x $east_x] y [list $low_y $high_y $low_y $high_y] \
        orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# regions
# Each spine slot is held to a band of the spine under the middle of its tile column. The regions are
# inclusive, but the placer gives their area to their members alone, so the bands are kept narrow.
proc region {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "floorplan: region $name holds no cell"
  }
  puts [format "floorplan: region %-16s %7.2f to %7.2f um, %d cells" $name $x0 $x1 $members]
}

for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {$margin_x + $column * ($tile_width + $channel) + ($tile_width - $::env(SLOT_WIDTH)) / 2}]
  set x1 [expr {$x0 + $::env(SLOT_WIDTH)}]
  region slot_$column $x0 $spine_bottom $x1 $spine_top \
    "^$::env(SLOT_PREFIX)\\\[$column\\\]\\."
}

# rows only in the spine
# Rows over the tile bands are removed, so that no cell, tap or endcap lands in a channel.
set halo $::env(MACRO_HALO)
set row_low [expr {round(($spine_bottom + $halo) * $dbu)}]
set row_high [expr {round(($spine_top - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}

# pins
# Ingress, clocks, resets and test inputs go on the west edge and egress and scan outputs on the east
# edge, each spread over the height of the spine.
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

# The clocks enter at the middle of the west edge, on the axis of the spine, so that the trunk from the
# port to the centre of each tree, which every register shares, runs straight along the spine.
set west [list core_rst_n fabric_rst_n scan_en test_mode]
lappend west {*}[bits s_axis_tdata] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready {*}[bits scan_in]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle core_clk fabric_clk]
set east [list {*}[bits m_axis_tdata] m_axis_tlast m_axis_tvalid m_axis_tready {*}[bits scan_out]]

set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort [concat $west $east]]} {
  error "pin lists hold [llength [concat $west $east]] of [llength $ports] ports"
}

set layer $::env(PIN_LAYER)
set track 0.048
set offset 0.012
foreach {edge order} [list west $west east $east] {
  set count [llength $order]
  set span [expr {$spine_top - $spine_bottom - 2 * $halo}]
  set pitch [expr {floor($span / $count / $track) * $track}]
  set y [expr {$offset + round(($middle_y - ($count - 1) * $pitch / 2) / $track) * $track}]
  set x [expr {$edge eq "west" ? 0.1 : $width - 0.1}]
  foreach pin $order {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# well taps, cutting the rows around the SRAMs
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

write_db $::env(STAGE_DIR)/2_floorplan.odb
write_def $::env(STAGE_DIR)/2_floorplan.def
