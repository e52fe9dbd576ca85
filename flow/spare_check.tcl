set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_DIR)
set problems {}

# every spare as placed, with its cell, place and tied pins
set records [split [string trim [read [open $out/5_place_spares.csv]]] \n]
set groups {}
foreach line [lrange $records 1 end] {
  lassign [split $line ,] group name cell kind x y orient pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is gone"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $cell} {
    lappend problems "$name is $now, placed as $cell"
  }
  lassign [$inst getLocation] at_x at_y
  if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0 || [$inst getOrient] ne $orient} {
    lappend problems "$name moved to [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  set tied {}
  foreach pin $pins {
    lassign [split $pin =] pin_name net_name
    dict set tied $pin_name $net_name
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $tied $pin]} {
      if {$net_name ne [dict get $tied $pin]} {
        lappend problems "$name/$pin is on '$net_name', tied to [dict get $tied $pin]"
      }
    } elseif {$net_name ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "$name/$pin drives $net_name"
    }
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# distance from each cell to the nearest group's centre
set centres {}
dict for {group points} $groups {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend centres [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set summary [split [string trim [read [open $out/5_place_spares.txt]]] \n]
lassign [lindex $summary 0] label region_x0 region_y0 region_x1 region_y1
set farthest {inside {0 ""} outside {0 ""}}
set counted {inside 0 outside 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [string match spare_g* [$inst getName]]} continue
  if {[string match TAPCELL* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= $region_y0 * $dbu && $y <= $region_y1 * $dbu && $x >= $region_x0 * $dbu && $x <= $region_x1 * $dbu ? "inside" : "outside"}]
  set nearest ""
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  dict incr counted $side
  if {$nearest > [lindex [dict get $farthest $side] 0]} {
    dict set farthest $side [list $nearest [$inst getName]]
  }
}

set report [open $out/9_final_spares.txt w]
puts $report "spares: [llength [lrange $records 1 end]] cells in [dict size $groups] groups"
foreach side {inside outside} {
  lassign [dict get $farthest $side] distance name
  puts $report [format "spares: %s the region, %d cells, farthest from a group %.1f um (%s)" $side \
    [dict get $counted $side] [expr {$distance / $dbu}] $name]
}
if {[llength $problems]} {
  puts $report "spares: FAIL [llength $problems] changed: [join [lrange $problems 0 9] {; }]"
} else {
  puts $report "spares: PASS every spare in place, with its cell and tied pins"
}
close $report
puts [read [open $out/9_final_spares.txt]]
if {[llength $problems]} {
  exit 1
}
file copy -force $out/5_place_spares.csv $out/9_final_spares.csv
