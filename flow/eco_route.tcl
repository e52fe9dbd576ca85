proc fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set started [clock milliseconds]
set checking [setting ECO_CHECK 0]
set def_file $::env(ECO_DEF)
set net_file $::env(ECO_NETS)
if {$checking} {
  set report_file [setting ECO_CHECK_REPORT [file rootname $def_file]_check_drc.rpt]
} else {
  set out_file $::env(ECO_OUT)
  file delete $out_file
  set report_file [file rootname $out_file]_drc.rpt
  set route_file [file rootname $out_file]_route_drc.rpt
  file delete $route_file
}
file delete $report_file

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# layer levels
# A cut layer counts half a level above the metal below it, so that one number tells whether a
# shape lies on a held mask.
set levels {}
set metals {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
    dict set metals [$layer getName] 1
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"} {
    dict set levels [$layer getName] [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
  }
}
set top_name [setting ECO_MAX_LAYER M4]
set bottom_name [setting ECO_MIN_LAYER [setting MIN_ROUTING_LAYER M2]]
foreach name [list $top_name $bottom_name] {
  if {![dict exists $metals $name]} {
    fail "$name is no routing layer"
  }
}
set top_level [dict get $levels $top_name]
set bottom_level [dict get $levels $bottom_name]
if {$bottom_level > $top_level} {
  fail "$bottom_name lies above $top_name"
}

# listed nets
set listed {}
set handle [open $net_file]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [dict exists $listed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name of $net_file is not in $def_file"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "net $name is a supply or special net"
  }
  dict set listed $name $net
}
close $handle
if {![dict size $listed]} {
  fail "$net_file lists no net"
}

proc touch {a b} {
  expr {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] \
    && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

# pieces whose metal touches, as {first second layer}
proc touching {pieces} {
  set by_layer {}
  set index 0
  foreach piece $pieces {
    foreach box $piece {
      if {[dict exists $::metals [lindex $box 0]]} {
        dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 4]]
      }
    }
    incr index
  }
  set pairs {}
  dict for {layer entries} $by_layer {
    set entries [lsort -integer -index 1 $entries]
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $entries $i] first x1 y1 x2 y2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $entries $j] second u1 v1 u2 v2
        if {$u1 > $x2} break
        if {$first != $second && $v1 <= $y2 && $y1 <= $v2} {
          lappend pairs [list [expr {min($first, $second)}] [expr {max($first, $second)}] $layer]
        }
      }
    }
  }
  return [lsort -unique $pairs]
}

proc find {parents node} {
  upvar $parents up
  while {$up($node) != $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

# component of each piece
proc components {pieces} {
  array set up {}
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    set up($i) $i
  }
  foreach pair [touching $pieces] {
    set a [find up [lindex $pair 0]]
    set b [find up [lindex $pair 1]]
    if {$a != $b} {
      set up($a) $b
    }
  }
  set result {}
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    lappend result [find up $i]
  }
  return $result
}

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  return $via
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# shapes of a net's wire, one piece each
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend pieces [via_boxes $via $x $y]
    } else {
      set box [$shape getBox]
      lappend pieces [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $pieces
}

proc iterm_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# pins of a net as {name boxes term}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [iterm_boxes $iterm] $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list "PIN [$bterm getName]" [bterm_boxes $bterm] $bterm]
  }
  return $pins
}

# pins and pieces of wire outside the largest joined group
proc opens {pins pieces} {
  set all $pieces
  foreach pin $pins {
    lappend all [lindex $pin 1]
  }
  if {[llength $all] < 2} {
    return {}
  }
  set owners [components $all]
  set counts {}
  foreach owner $owners {
    dict incr counts $owner
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set apart {}
  set index 0
  foreach piece $pieces {
    if {[lindex $owners $index] != $main} {
      lappend apart "wire at [join [lrange [lindex $piece 0] 0 2]]"
    }
    incr index
  }
  foreach pin $pins {
    if {[lindex $owners $index] != $main} {
      lappend apart [lindex $pin 0]
    }
    incr index
  }
  return $apart
}

proc area {pins pieces} {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach piece [concat $pieces [lmap pin $pins {lindex $pin 1}]] {
    foreach box $piece {
      set x1 [expr {min($x1, [lindex $box 1])}]
      set y1 [expr {min($y1, [lindex $box 2])}]
      set x2 [expr {max($x2, [lindex $box 3])}]
      set y2 [expr {max($y2, [lindex $box 4])}]
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# rule violations in the changed area
# A violation more than half a micron away from every listed net cannot involve one, and is only
# counted. Each is given as {text layer box nets}, its box in database units.
proc violations {file areas} {
  if {![file exists $file]} {
    fail "the rule report $file is missing"
  }
  set scale [$::block getDefUnits]
  set margin [expr {$scale / 2}]
  set inside {}
  set outside 0
  set kind ""
  set nets {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> kind] || [string trim $line] eq ""} continue
    if {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      continue
    }
    if {![regexp {^\s+bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      fail "cannot read the line '$line' of $file"
    }
    set near 0
    foreach area $areas {
      lassign $area a1 b1 a2 b2
      if {$x1 * $scale <= $a2 + $margin && $a1 - $margin <= $x2 * $scale \
          && $y1 * $scale <= $b2 + $margin && $b1 - $margin <= $y2 * $scale} {
        set near 1
        break
      }
    }
    if {$near} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
      lappend inside [list "$kind on $layer at ($x1, $y1)" $layer $box $nets]
    } else {
      incr outside
    }
  }
  close $handle
  if {$outside} {
    puts "eco_route: $outside violations in $file lie outside the changed area"
  }
  return $inside
}

proc first_violations {found} {
  join [lrange [lmap violation $found {lindex $violation 0}] 0 4] {; }
}
# check of a finished layout
if {$checking} {
  set areas {}
  set broken {}
  dict for {name net} $listed {
    set pins [net_pins $net]
    set pieces [wire_pieces $net]
    set apart [opens $pins $pieces]
    if {[llength $apart]} {
      lappend broken "$name ([join [lrange $apart 0 4] {, }])"
    }
    lappend areas [area $pins $pieces]
  }
  if {[llength $broken]} {
    fail "[llength $broken] nets open: [join $broken {; }]"
  }
  drt::check_drc -output_file $report_file
  set found [violations $report_file $areas]
  if {[llength $found]} {
    fail "[llength $found] violations in the changed area, first [first_violations $found], see $report_file"
  }
  puts "eco_route: check of $def_file: [dict size $listed] nets connected, no violation in the changed area"
  exit 0
}

# wiring of the listed nets as written
set statements {}
dict for {name net} $listed {
  dict set statements $name {}
}
set handle [open $def_file]
set section 0
set name ""
while {[gets $handle line] >= 0} {
  if {!$section} {
    set section [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s+- (\S+)} $line -> name]} {
    set routing 0
    set type ROUTED
    continue
  }
  if {![dict exists $listed $name]} continue
  if {[regexp {^\s+(?:\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)\s*;?\s*$} $line -> wiring body]} {
    if {$wiring ne ""} {
      set type $wiring
    }
    set routing 1
    dict lappend statements $name [list $type $body]
  } elseif {$routing} {
    fail "cannot read the line '[string trim $line]' of net $name"
  }
}
close $handle

# boxes of each statement
# The layout writes one wire, via or patch a statement, and anything else fails. The boxes are
# checked against the database's own shapes of the net.
set elements {}
dict for {name net} $listed {
  set rule [$net getNonDefaultRule]
  set list {}
  foreach statement [dict get $statements $name] {
    lassign $statement type body
    if {![regexp {^(\S+)( TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) (.*)$} $body -> layer taper x y rest] \
        || ![dict exists $metals $layer]} {
      fail "cannot read the wiring '$body' of net $name"
    }
    set metal [$tech findLayer $layer]
    if {[regexp {^\( (-?\d+|\*) (-?\d+|\*) \)$} $rest -> u v]} {
      if {$u eq "*"} {
        set u $x
      }
      if {$v eq "*"} {
        set v $y
      }
      set width [$metal getWidth]
      if {[regexp {TAPERRULE (\S+)} $taper -> taper_rule]} {
        set width [[[$block findNonDefaultRule $taper_rule] getLayerRule $metal] getWidth]
      } elseif {$taper eq "" && $rule ne "NULL" && [$rule getLayerRule $metal] ne "NULL"} {
        set width [[$rule getLayerRule $metal] getWidth]
      }
      set half [expr {$width / 2}]
      set boxes [list [list $layer [expr {min($x, $u) - $half}] [expr {min($y, $v) - $half}] \
        [expr {max($x, $u) + $half}] [expr {max($y, $v) + $half}]]]
      set line [list $layer [expr {min($x, $u)}] [expr {min($y, $v)}] [expr {max($x, $u)}] [expr {max($y, $v)}]]
      set ends [list [list $layer $x $y] [list $layer $u $v]]
      set kind wire
    } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> a b c d]} {
      set boxes [list [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]]
      set line {}
      set ends {}
      set kind patch
    } elseif {[regexp {^\S+$} $rest] && [find_via $rest] ne "NULL"} {
      set boxes [via_boxes [find_via $rest] $x $y]
      set line {}
      set ends {}
      foreach box $boxes {
        if {[dict exists $metals [lindex $box 0]]} {
          lappend ends [list [lindex $box 0] $x $y]
        }
      }
      set kind via
    } else {
      fail "cannot read the wiring '$body' of net $name"
    }
    set upper 0
    foreach box $boxes {
      if {[dict exists $levels [lindex $box 0]] && [dict get $levels [lindex $box 0]] > $top_level} {
        set upper 1
      }
    }
    lappend list [dict create type $type body $body kind $kind boxes $boxes upper $upper line $line ends $ends]
  }
  dict set elements $name $list
}

proc sorted_pieces {pieces} {
  lsort [lmap piece $pieces {lsort $piece}]
}

dict for {name net} $listed {
  if {[sorted_pieces [lmap element [dict get $elements $name] {dict get $element boxes}]] ne [sorted_pieces [wire_pieces $net]]} {
    fail "the wiring of net $name as read from $def_file differs from the database's"
  }
}

# pins of other nets that the wiring touches
set grid 5000
set buckets {}
dict for {name list} $elements {
  set index 0
  foreach element $list {
    foreach box [dict get $element boxes] {
      for {set i [expr {[lindex $box 1] / $grid}]} {$i <= [lindex $box 3] / $grid} {incr i} {
        for {set j [expr {[lindex $box 2] / $grid}]} {$j <= [lindex $box 4] / $grid} {incr j} {
          dict lappend buckets "$i $j" [list $name $index]
        }
      }
    }
    incr index
  }
}

proc near_elements {box} {
  set found {}
  for {set i [expr {[$box xMin] / $::grid}]} {$i <= [$box xMax] / $::grid} {incr i} {
    for {set j [expr {[$box yMin] / $::grid}]} {$j <= [$box yMax] / $::grid} {incr j} {
      if {[dict exists $::buckets "$i $j"]} {
        lappend found {*}[dict get $::buckets "$i $j"]
      }
    }
  }
  return [lsort -unique $found]
}

set foreign {}
proc sort_pin {pin_name pin_net boxes candidates} {
  set outline [lrange [area {} [list $boxes]] 0 3]
  foreach candidate $candidates {
    lassign $candidate name index
    if {$pin_net eq $name} continue
    foreach box [dict get [lindex [dict get $::elements $name] $index] boxes] {
      foreach pin_box $boxes {
        if {[touch $box $pin_box]} {
          dict lappend ::foreign $name [list $index $pin_name $outline]
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  set candidates [near_elements [$inst getBBox]]
  if {![llength $candidates]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    sort_pin "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}] \
      [iterm_boxes $iterm] $candidates
  }
}
foreach bterm [$block getBTerms] {
  set candidates [near_elements [$bterm getBBox]]
  if {![llength $candidates]} continue
  set net [$bterm getNet]
  sort_pin "PIN [$bterm getName]" [expr {$net eq "NULL" ? "" : [$net getName]}] [bterm_boxes $bterm] $candidates
}

# a point {layer x y} on live wiring or a pin, leaving one element out
proc joined {list alive pin_boxes point skip} {
  lassign $point layer x y
  set index 0
  foreach element $list {
    if {$index != $skip && [dict get $alive $index]} {
      if {[dict get $element kind] eq "via" && $point in [dict get $element ends]} {
        return 1
      }
      if {[dict get $element kind] eq "wire"} {
        lassign [dict get $element line] line_layer x1 y1 x2 y2
        if {$line_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          return 1
        }
      }
    }
    incr index
  }
  foreach box $pin_boxes {
    lassign $box box_layer x1 y1 x2 y2
    if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# lower wiring with a loose end
# The last lower wire at an upper via stays, since the via's pad alone is below the minimum area.
proc prune {list alive_name pin_boxes} {
  upvar $alive_name alive
  set count [llength $list]
  set dropped 0
  set pruning 1
  while {$pruning} {
    set pruning 0
    for {set i 0} {$i < $count} {incr i} {
      set element [lindex $list $i]
      if {![dict get $alive $i] || [dict get $element upper] || [dict get $element kind] eq "patch"} continue
      set loose 0
      foreach end [dict get $element ends] {
        if {![joined $list $alive $pin_boxes $end $i]} {
          set loose 1
        }
      }
      if {!$loose} continue
      set anchor 0
      if {[dict get $element kind] eq "wire"} {
        foreach end [dict get $element ends] {
          set upper_via 0
          set others 0
          for {set j 0} {$j < $count} {incr j} {
            set other [lindex $list $j]
            if {$j == $i || ![dict get $alive $j] || [dict get $other kind] eq "patch"} continue
            if {![joined [list $other] [dict create 0 1] {} $end -1]} continue
            if {[dict get $other upper]} {
              set upper_via 1
            } else {
              incr others
            }
          }
          if {$upper_via && !$others} {
            set anchor 1
          }
        }
      }
      if {!$anchor} {
        dict set alive $i 0
        incr dropped
        set pruning 1
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set element [lindex $list $i]
    if {[dict get $element kind] ne "patch" || ![dict get $alive $i]} continue
    set held 0
    for {set j 0} {$j < $count} {incr j} {
      set other [lindex $list $j]
      if {[dict get $other kind] eq "patch" || ![dict get $alive $j]} continue
      foreach box [dict get $other boxes] {
        if {[touch $box [lindex [dict get $element boxes] 0]]} {
          set held 1
        }
      }
    }
    if {!$held} {
      dict set alive $i 0
      incr dropped
    }
  }
  return $dropped
}

# union of the boxes below an area
proc below_area {boxes least} {
  foreach box $boxes {
    if {([lindex $box 3] - [lindex $box 1]) * ([lindex $box 4] - [lindex $box 2]) >= $least} {
      return 0
    }
  }
  set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
  set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 2}] [lmap box $boxes {lindex $box 4}]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        if {$x > [lindex $box 1] && $x < [lindex $box 3] && $y > [lindex $box 2] && $y < [lindex $box 4]} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return [expr {$area < $least}]
}

# loose ends, and kept metal below the minimum area
proc trim {list alive_name pin_boxes} {
  upvar $alive_name alive
  set count [llength $list]
  set dropped [prune $list alive $pin_boxes]
  set small 1
  while {$small} {
    set small 0
    dict for {layer level} $::levels {
      if {![dict exists $::metals $layer] || $level < $::bottom_level || $level > $::top_level} continue
      set owners {}
      set boxes {}
      for {set i 0} {$i < $count} {incr i} {
        if {![dict get $alive $i]} continue
        foreach box [dict get [lindex $list $i] boxes] {
          if {[lindex $box 0] eq $layer} {
            lappend owners $i
            lappend boxes [list $box]
          }
        }
      }
      foreach box $pin_boxes {
        if {[lindex $box 0] eq $layer} {
          lappend owners pin
          lappend boxes [list $box]
        }
      }
      set groups {}
      foreach owner $owners group [components $boxes] box $boxes {
        dict lappend groups $group [list $owner [lindex $box 0]]
      }
      dict for {group members} $groups {
        set held_up 0
        foreach member $members {
          set owner [lindex $member 0]
          if {$owner eq "pin" || [dict get [lindex $list $owner] upper]} {
            set held_up 1
          }
        }
        if {$held_up || ![below_area [lmap member $members {lindex $member 1}] [dict get $::minimum_area $layer]]} continue
        foreach member $members {
          if {[dict get $alive [lindex $member 0]]} {
            dict set alive [lindex $member 0] 0
            incr dropped
          }
        }
        set small 1
      }
    }
    if {$small} {
      incr dropped [prune $list alive $pin_boxes]
    }
  }
  return $dropped
}

# kept lower statements that a violation touches, as {net index}
proc flagged {found} {
  set result {}
  foreach violation $found {
    lassign $violation text layer box nets
    foreach name $nets {
      if {![dict exists $::listed $name]} continue
      set list [dict get $::elements $name]
      dict for {index alive} [dict get $::alive_of $name] {
        set element [lindex $list $index]
        if {!$alive || [dict get $element upper]} continue
        foreach piece_box [dict get $element boxes] {
          if {[touch $piece_box [list $layer {*}$box]]} {
            lappend result [list $name $index]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $result]
}

# minimum area of each routing layer
# The database may give it in square microns or in square database units, so a value below one is
# taken as microns.
set dbu [$tech getDbUnitsPerMicron]
set minimum_area {}
dict for {layer level} $levels {
  if {[dict exists $metals $layer]} {
    set area [[$tech findLayer $layer] getArea]
    dict set minimum_area $layer [expr {$area < 1 ? $area * $dbu * $dbu : $area}]
  }
}

# wiring that no longer serves
# Over a pin that has left the net, its wiring on the lowest routing layer goes too, within a
# pitch, since the pin's new net needs that place to reach the pin. A kept piece of metal below
# the minimum area goes as well, for the router to wire anew.
set clearance [[$tech findLayer $bottom_name] getPitch]
set alive_of {}
set dropped_of {}
set pin_boxes_of {}
dict for {name net} $listed {
  set list [dict get $elements $name]
  set count [llength $list]
  set pin_boxes {}
  foreach pin [net_pins $net] {
    lappend pin_boxes {*}[lindex $pin 1]
  }
  set alive {}
  for {set i 0} {$i < $count} {incr i} {
    dict set alive $i 1
  }
  set dropped 0
  set outlines {}
  if {[dict exists $foreign $name]} {
    foreach hit [lsort -unique [dict get $foreign $name]] {
      lassign $hit index pin_name outline
      set element [lindex $list $index]
      if {[dict get $element upper]} {
        fail "net $name: the upper wiring '[dict get $element body]' touches $pin_name of another net"
      }
      if {[dict get $alive $index]} {
        dict set alive $index 0
        incr dropped
      }
      lappend outlines $outline
    }
  }
  foreach outline [lsort -unique $outlines] {
    lassign $outline x1 y1 x2 y2
    for {set i 0} {$i < $count} {incr i} {
      if {![dict get $alive $i] || [dict get [lindex $list $i] upper]} continue
      foreach box [dict get [lindex $list $i] boxes] {
        lassign $box layer u1 v1 u2 v2
        if {[dict exists $levels $layer] && [dict get $levels $layer] <= $bottom_level + 0.5 && $u1 <= $x2 + $clearance \
            && $x1 - $clearance <= $u2 && $v1 <= $y2 + $clearance && $y1 - $clearance <= $v2} {
          dict set alive $i 0
          incr dropped
          break
        }
      }
    }
  }
  incr dropped [trim $list alive $pin_boxes]
  dict set alive_of $name $alive
  dict set dropped_of $name $dropped
  dict set pin_boxes_of $name $pin_boxes
}

# routing rounds
# The pruning can leave kept lower wiring that breaks a rule beside a held shape, such as a pad
# short of area under a kept upper via or a corner bared by a dropped wire. When the rule check
# flags such a piece, it is dropped, the net is pruned again, and the listed nets are routed anew.
# Each round drops wiring, so the rounds end; the bound only caps the run time.
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $listed [$net getName]]} {
    lappend others $net
  }
}
set cells [llength [$block getInsts]]
set rounds 4
set routing_time 0.0
for {set round 1} {1} {incr round} {
  set kept {}
  set report {}
  dict for {name list} $elements {
    set remaining {}
    dict for {i alive} [dict get $alive_of $name] {
      if {$alive} {
        lappend remaining [lindex $list $i]
      }
    }
    dict set kept $name $remaining
    set upper 0
    foreach element $remaining {
      incr upper [dict get $element upper]
    }
    dict set report $name [list $upper [expr {[llength $remaining] - $upper}] [dict get $dropped_of $name]]
  }

  # terminals of each listed net
  # Each island of kept wiring becomes a temporary port of one box, since the router wants every
  # box of a port wired. The box sits on the end of a kept wire or via nearest the rest of the net,
  # so that the new wire ends on a joint. The pins that an island reaches are taken off the net
  # until the route is done. The kept wiring is special wire of the net meanwhile, less the shapes
  # on those pins, which would short to them. A net's wire, the base's or an earlier round's, goes.
  set islands {}
  set removed {}
  set routed {}
  set complete {}
  set index 0
  dict for {name net} $listed {
    set remaining [dict get $kept $name]
    set pins [net_pins $net]
    set pieces [lmap element $remaining {dict get $element boxes}]
    set owners [components [concat $pieces [lmap pin $pins {lindex $pin 1}]]]
    set groups [llength [lsort -unique $owners]]
    dict set report $name [concat [dict get $report $name] [llength $pins] $groups]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }

    set hidden {}
    if {$groups < 2} {
      lappend complete $net
    } else {
      lappend routed $name
      set group_boxes {}
      set position 0
      foreach piece [concat $pieces [lmap pin $pins {lindex $pin 1}]] {
        dict lappend group_boxes [lindex $owners $position] {*}$piece
        incr position
      }
      foreach owner [lsort -unique [lrange $owners 0 [expr {[llength $pieces] - 1}]]] {
        set reached {}
        set reached_boxes {}
        for {set i 0} {$i < [llength $pins]} {incr i} {
          if {[lindex $owners [expr {[llength $pieces] + $i}]] == $owner} {
            lappend reached [lindex $pins $i]
            lappend reached_boxes {*}[lindex $pins $i 1]
          }
        }
        set x 0.0
        set y 0.0
        set count 0
        dict for {other boxes} $group_boxes {
          if {$other == $owner} continue
          foreach box $boxes {
            set x [expr {$x + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
            set y [expr {$y + ([lindex $box 2] + [lindex $box 4]) / 2.0}]
            incr count
          }
        }
        if {$count} {
          set x [expr {$x / $count}]
          set y [expr {$y / $count}]
        }
        set nearest {}
        set best Inf
        for {set i 0} {$i < [llength $pieces]} {incr i} {
          if {[lindex $owners $i] != $owner} continue
          foreach end [dict get [lindex $remaining $i] ends] {
            lassign $end layer x1 y1
            if {[dict get $levels $layer] < $bottom_level || [dict get $levels $layer] > $top_level} continue
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            set box [list $layer [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
            set free 1
            foreach pin_box $reached_boxes {
              if {[touch $box $pin_box]} {
                set free 0
              }
            }
            set distance [expr {abs($x1 - $x) + abs($y1 - $y) + [dict get $levels $layer] / 10.0}]
            if {$free && $distance < $best} {
              set best $distance
              set nearest $box
            }
          }
        }
        if {![llength $nearest]} {
          if {![llength $reached]} {
            fail "net $name: kept wiring at [lrange [lindex [dict get $group_boxes $owner] 0] 0 2] has no free shape from $bottom_name to $top_name"
          }
          set reached [lrange $reached 1 end]
        } else {
          while {[$block findBTerm eco_route_island_$index] ne "NULL"} {
            incr index
          }
          set bterm [odb::dbBTerm_create $net eco_route_island_$index]
          $bterm setIoType INOUT
          $bterm setSigType SIGNAL
          set bpin [odb::dbBPin_create $bterm]
          lassign $nearest layer x1 y1 x2 y2
          odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
          $bpin setPlacementStatus FIRM
          lappend islands $bterm
        }
        foreach pin $reached {
          set term [lindex $pin 2]
          lappend removed [list $term $net]
          lappend hidden {*}[lindex $pin 1]
          $term disconnect
        }
      }
    }

    if {[llength $remaining]} {
      set special [odb::dbSWire_create $net ROUTED]
      foreach piece $pieces {
        foreach box $piece {
          lassign $box layer x1 y1 x2 y2
          if {[dict get $levels $layer] < $bottom_level} continue
          set free 1
          foreach pin_box $hidden {
            if {[touch $box $pin_box]} {
              set free 0
            }
          }
          if {$free} {
            odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
          }
        }
      }
    }
  }

  # every other net held
  # The router takes a special net's wire as fixed, so each held net is made special until the
  # route is done.
  set held [concat $complete $others]
  foreach net $held {
    $net setSpecial
  }

  # route on the lower layers
  set routing_started [clock milliseconds]
  file delete $route_file
  if {[llength $routed]} {
    set_routing_layers -signal $bottom_name-$top_name
    if {[catch {global_route} error]} {
      fail "global route: $error"
    }
    if {[catch {detailed_route -bottom_routing_layer $bottom_name -top_routing_layer $top_name \
        -output_drc $route_file -droute_end_iter [setting ROUTE_ITERATIONS 64]} error]} {
      fail "detailed route: $error"
    }
  } else {
    close [open $route_file w]
  }
  set routing_time [expr {$routing_time + ([clock milliseconds] - $routing_started) / 1000.0}]

  if {[llength [$block getInsts]] != $cells} {
    fail "the router changed the number of cells from $cells to [llength [$block getInsts]]"
  }

  # nets as they were
  foreach bterm $islands {
    odb::dbBTerm_destroy $bterm
  }
  foreach entry $removed {
    lassign $entry term net
    $term connect $net
  }
  foreach net $held {
    $net clearSpecial
  }
  dict for {name net} $listed {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }

  # new wiring: lower layers only, every pin joined
  set areas {}
  set broken {}
  dict for {name net} $listed {
    set new [wire_pieces $net]
    foreach piece $new {
      foreach box $piece {
        if {[dict exists $levels [lindex $box 0]] && [dict get $levels [lindex $box 0]] > $top_level} {
          fail "net $name: the router put a shape on [lindex $box 0]"
        }
      }
    }
    set pins [net_pins $net]
    set pieces [concat [lmap element [dict get $kept $name] {dict get $element boxes}] $new]
    set apart [opens $pins $pieces]
    if {[llength $apart]} {
      lappend broken "$name ([join [lrange $apart 0 4] {, }])"
    }
    lappend areas [area $pins $pieces]
    dict set report $name [concat [dict get $report $name] [llength $new]]
  }
  if {[llength $broken]} {
    fail "[llength $broken] nets left open: [join $broken {; }]"
  }

  # rule check with the pins restored
  # The router's report sees the temporary ports and the pins taken off, and can name faults that
  # are not there, so the layout is checked again with the kept wiring as special wire.
  set marked [llength [violations $route_file $areas]]
  dict for {name net} $listed {
    if {![llength [dict get $kept $name]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach element [dict get $kept $name] {
      foreach box [dict get $element boxes] {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  drt::check_drc -output_file $report_file
  set found [violations $report_file $areas]
  dict for {name net} $listed {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
  if {![llength $found]} break

  # kept wiring that the check flags
  set hits [flagged $found]
  if {![llength $hits]} {
    fail "[llength $found] violations in the changed area, first [first_violations $found], see $report_file"
  }
  if {$round == $rounds} {
    fail "[llength $found] violations in the changed area after $rounds routes, first [first_violations $found], see $report_file"
  }
  set names {}
  foreach hit $hits {
    lassign $hit name index
    dict set alive_of $name [dict replace [dict get $alive_of $name] $index 0]
    dict incr dropped_of $name
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    set alive [dict get $alive_of $name]
    dict incr dropped_of $name [trim [dict get $elements $name] alive [dict get $pin_boxes_of $name]]
    dict set alive_of $name $alive
  }
  puts "eco_route: route $round: [llength $found] violations in the changed area, first [first_violations $found];\
    [llength $hits] kept statements of [join [dict keys $names] {, }] dropped, routing again"
}

# scratch layout with the kept statements as written
set scratch $out_file.routed
write_def $scratch
set input [open $scratch]
set output [open $out_file w]
set section 0
set entry {}

proc flush_entry {output entry} {
  if {![llength $entry]} {
    return
  }
  if {[regexp {^\s+- (\S+)} [lindex $entry 0] -> name] && [dict exists $::kept $name] && [llength [dict get $::kept $name]]} {
    set last [lindex $entry end]
    if {![regexp {^(.*?)\s*;\s*$} $last -> last]} {
      fail "net $name of the routed layout does not end in a semicolon"
    }
    lset entry end $last
    set type ""
    foreach line $entry {
      if {[regexp {^\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) } $line -> wiring]} {
        set type $wiring
      }
    }
    foreach element [dict get $::kept $name] {
      if {[dict get $element type] eq $type} {
        lappend entry "      NEW [dict get $element body]"
      } else {
        set type [dict get $element type]
        lappend entry "      + $type [dict get $element body]"
      }
    }
    lset entry end "[lindex $entry end] ;"
  }
  puts $output [join $entry \n]
}

while {[gets $input line] >= 0} {
  if {!$section} {
    puts $output $line
    set section [string match "NETS *" $line]
    continue
  }
  if {[string match "    - *" $line] || [string match "END NETS*" $line]} {
    flush_entry $output $entry
    set entry {}
  }
  if {[string match "END NETS*" $line]} {
    puts $output $line
    set section 0
    continue
  }
  lappend entry $line
}
close $input
close $output
file delete $scratch

# summary
foreach name [lsort [dict keys $report]] {
  lassign [dict get $report $name] upper lower dropped pins groups new
  puts [format "eco_route: %-24s %3d pins, %4d upper and %4d lower statements kept, %4d dropped, %2d parts, %4d new shapes" \
    $name $pins $upper $lower $dropped $groups $new]
}
puts [format "eco_route: %d nets listed, %d routed, %d islands joined, %d other nets held" \
  [dict size $listed] [llength $routed] [llength $islands] [expr {[llength $held] - [llength $complete]}]]
puts "eco_route: router report $marked marks in the changed area, check with the pins restored none"
puts [format "eco_route: %d rounds, route %.1f s, total %.1f s" $round $routing_time [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "eco_route: wrote $out_file"
