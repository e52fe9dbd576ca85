set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one spare group, left to right in one row
# Each gate's inputs are tied so that its output rests at 0. The flip-flop's clock and data are tied
# low, so that it stays outside the clock trees and the scan chains.
set spare_kinds {
  inv   INVx1_ASAP7_75t_L    {A high}
  inv   INVx1_ASAP7_75t_L    {A high}
  buf   BUFx2_ASAP7_75t_L    {A low}
  buf4  BUFx4f_ASAP7_75t_L   {A low}
  nand2 NAND2x1_ASAP7_75t_L  {A high B high}
  nand2 NAND2x1_ASAP7_75t_L  {A high B high}
  nor2  NOR2x1_ASAP7_75t_L   {A high B low}
  nor2  NOR2x1_ASAP7_75t_L   {A high B low}
  aoi22 AOI22x1_ASAP7_75t_L  {A1 high A2 high B1 low B2 low}
  oai22 OAI22x1_ASAP7_75t_L  {A1 high A2 high B1 high B2 high}
  xor2  XOR2x1_ASAP7_75t_L   {A low B low}
  dff   DFFHQNx1_ASAP7_75t_L {D low CLK low}
}
set tie_cells {high TIEHIx1_ASAP7_75t_R H low TIELOx1_ASAP7_75t_R L}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "spares: FAIL no cell $name"
    exit 1
  }
  return $master
}

set group_width 0
foreach {kind cell pins} $spare_kinds {
  incr group_width [[spare_master $cell] getWidth]
}
foreach {value cell pin} $tie_cells {
  incr group_width [[spare_master $cell] getWidth]
}

# region
# The top's groups cover the spine between the two tile rows, the tile's the whole core.
set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$::env(SPARE_REGION) eq "spine"} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set low [$core yMin]
  set high [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(CTS_TRUNK_TILE)} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  lset region 1 $low
  lset region 3 $high
}
lassign $region region_x0 region_y0 region_x1 region_y1

# targets: a grid over the region, then the control logic
set targets {}
lassign $::env(SPARE_GRID) columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list grid \
      [expr {$region_x0 + ($region_x1 - $region_x0) * (2 * $column + 1) / (2 * $columns)}] \
      [expr {$region_y0 + ($region_y1 - $region_y0) * (2 * $row + 1) / (2 * $rows)}]]
  }
}

# A module with n extra groups is cut into n parts along x, each with a group at its median cell.
foreach entry $::env(SPARE_EXTRA) {
  lassign [split $entry :] prefix count
  set points {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
    lappend points [$inst getLocation]
  }
  if {[llength $points] < $count} {
    puts "spares: FAIL $prefix has [llength $points] cells"
    exit 1
  }
  set points [lsort -integer -index 0 $points]
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $points [expr {[llength $points] * $part / $count}] [expr {[llength $points] * ($part + 1) / $count - 1}]]
    set xs [lsort -integer [lmap point $slice {lindex $point 0}]]
    set ys [lsort -integer [lmap point $slice {lindex $point 1}]]
    lappend targets [list $prefix [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  }
}

# free row intervals
# Macros, taps, blockages and groups already placed are kept out. Movable cells are not, because the
# detailed placement that follows moves them off the locked groups.
set rows_in_region {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $region_y0 || [$box yMax] > $region_y1} continue
  lappend rows_in_region $row
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED}} continue
  set box [corners [$inst getBBox]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
      [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
  }
  lappend taken $box
}
foreach blockage [$block getBlockages] {
  lappend taken [corners [$blockage getBBox]]
}

proc row_gaps {row taken} {
  set box [$row getBBox]
  set spans {}
  foreach other $taken {
    lassign $other x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend spans [list $x0 $x1]
  }
  set gaps {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $start} {
      lappend gaps [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  return $gaps
}

proc place_group {target_x target_y} {
  global rows_in_region taken group_width
  set best ""
  set best_cost 0
  foreach row $rows_in_region {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    foreach gap [row_gaps $row $taken] {
      lassign $gap from to
      if {$to - $from < $group_width + 2 * $site} continue
      set x [expr {max($from + $site, min($to - $site - $group_width, $target_x - $group_width / 2))}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $group_width > $to} continue
      set cost [expr {abs($x + $group_width / 2 - $target_x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $x]
        set best_cost $cost
      }
    }
  }
  return $best
}

# groups
set report [open $::env(STAGE_DIR)/5_place_spares.csv w]
puts $report "group,instance,cell,function,x_um,y_um,orient,pins,target"
set group 0
foreach target $targets {
  lassign $target origin target_x target_y
  set spot [place_group $target_x $target_y]
  if {$spot eq ""} {
    puts "spares: FAIL no room for a group near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]"
    exit 1
  }
  lassign $spot row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set name [format spare_g%02d $group]
  set nets [dict create \
    high [odb::dbNet_create $block ${name}_high] \
    low [odb::dbNet_create $block ${name}_low]]
  set cells {}
  set index 0
  foreach {value cell pin} $tie_cells {
    lappend cells tie$value $cell [list $pin $value] output
  }
  foreach {kind cell pins} $spare_kinds {
    lappend cells $kind $cell $pins input
  }
  foreach {kind cell pins use} $cells {
    set inst [odb::dbInst_create $block [spare_master $cell] ${name}_${kind}_$index]
    incr index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    foreach {pin value} $pins {
      [$inst findITerm $pin] connect [dict get $nets $value]
    }
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
    lappend taken [corners [$inst getBBox]]
    set tied [lmap {pin value} $pins {string cat $pin = ${name}_$value}]
    puts $report [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name [$inst getName] $cell $kind \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [join $tied " "] $origin]
    incr x [[$inst getMaster] getWidth]
  }
  dict for {value net} $nets {
    $net setDoNotTouch 1
  }
  incr group
}
close $report
set summary [open $::env(STAGE_DIR)/5_place_spares.txt w]
puts $summary [format "region %.3f %.3f %.3f %.3f" {*}[lmap value $region {expr {double($value) / $dbu}}]]
puts $summary "groups $group"
close $summary
global_connect
puts "spares: $group groups of [expr {[llength $spare_kinds] / 3 + 2}] cells, [format %.3f [expr {double($group_width) / $dbu}]] um wide"
