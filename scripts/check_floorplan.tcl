source flow/load.tcl

set level $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

# targets of the requirements and of the plan (Floorplan, Scan and clock gating)
set targets {
  orbg_tile {
    utilization {62.0 66.0}
    aspect {0.95 1.05}
    pin_edges {* south}
    top_layer M6
    supply_pin_layer M6
    chain_limit 1200
    chain_count 3
    slvt_share 25.0
  }
  orbg_top {
    aspect {1.8 2.2}
    pin_edges {{s_axis_* core_clk core_rst_n fabric_clk fabric_rst_n scan_en test_mode scan_in*} west {m_axis_* scan_out*} east}
    top_layer M7
    supply_layer M9
    chain_limit 1200
    channel_max 10.0
    margin 5.0
    halo 2.0
    slvt_share 25.0
  }
}
set target [dict get $targets $level]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
lassign [dict get $target aspect] low high
verdict outline [expr {$aspect >= $low && $aspect <= $high}] [format "die %.3f x %.3f um, width over height %.3f, target %s to %s" $width $height $aspect $low $high]

# utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%% of the core, target %s to %s%%" $utilization $low $high]
} else {
  puts [format "     %-22s %.1f%% of the core" utilization $utilization]
}

# threshold flavours, taps and fill aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILL|DECAP)} $cell] || ![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} continue
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt_share [expr {$cells > 0 && $share <= [dict get $target slvt_share]}] \
  [format "%d of %d cells SLVT (%.1f%%), target at most %.0f%%" $slvt $cells $share [dict get $target slvt_share]]

# pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set pins 0
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set expected ""
  foreach {patterns edge} [dict get $target pin_edges] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set edge [edge_of $bterm]
  if {$expected eq "" || $edge ne $expected} {
    lappend misplaced "$name on $edge"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict pin_sides [expr {$pins > 0 && ![llength $misplaced]}] "$pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# routing layers
set limit [layer_number [dict get $target top_layer]]
set signal_top [layer_number [lindex [split $::env(SIGNAL_LAYERS) -] end]]
set clock_top [layer_number [lindex [split $::env(CLOCK_LAYERS) -] end]]
verdict routing_layers [expr {$signal_top <= $limit && $clock_top <= $limit && $highest > 0 && $highest <= $limit}] \
  "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), pins up to M$highest, target up to [dict get $target top_layer]"

# supply layers
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
if {[dict exists $target supply_pin_layer]} {
  set layer [dict get $target supply_pin_layer]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set found [[$box getTechLayer] getName] 1
      }
    }
  }
  verdict supply_pins [expr {[dict keys $found] eq [list $layer]}] "supply pins on [dict keys $found], target $layer"
}
if {[dict exists $target supply_layer]} {
  set layer [dict get $target supply_layer]
  verdict supply_mesh [dict exists $supply_layers $layer] "supply wires on [lsort [dict keys $supply_layers]], target up to $layer"
}

# supply pins of every instance on a supply net
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
    }
  }
}
verdict supply_connected [expr {$supply_pins > 0 && $unconnected == 0}] "$unconnected of $supply_pins instance supply pins off a supply net"

# macros
if {$level eq "orbg_top"} {
  set tiles {}
  set srams {}
  foreach inst $macros {
    switch -glob [[$inst getMaster] getName] {
      orbg_tile { lappend tiles $inst }
      fakeram7_128x64 { lappend srams $inst }
    }
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  set wrong {}
  foreach inst $tiles {
    set box [$inst getBBox]
    set expected [expr {[$box yMin] > $middle_y ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  foreach inst $srams {
    set box [$inst getBBox]
    set expected [expr {[$box xMax] < $middle_x ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict macro_orientation [expr {[llength $tiles] > 0 && [llength $srams] == 4 && ![llength $wrong]}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs, [llength $wrong] wrong [lrange $wrong 0 3]"

  # channels between neighbours in a row, and margins to the die
  set gaps {}
  foreach row {north south} {
    set members {}
    foreach inst $tiles {
      set box [$inst getBBox]
      if {([$box yMin] > $middle_y) == ($row eq "north")} {
        lappend members [list [$box xMin] [$box xMax]]
      }
    }
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lappend gaps [um [expr {[lindex $members $i 0] - [lindex $members [expr {$i - 1}] 1]}]]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  verdict channels [expr {[llength $gaps] > 0 && $widest <= [dict get $target channel_max] && [tcl::mathfunc::min {*}$gaps] >= 0}] \
    [format "%d channels, widest %.2f um, target at most %.1f um" [llength $gaps] $widest [dict get $target channel_max]]

  set nearest 1e9
  foreach inst $tiles {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
      set nearest [expr {min($nearest, [um $gap])}]
    }
  }
  set margin [dict get $target margin]
  verdict margins [expr {$nearest >= $margin - 1e-6 && $nearest <= $margin + 0.6}] [format "nearest tile %.2f um from the die edge, target %.1f um" $nearest $margin]

  # keep-outs around macros
  set halo [expr {round([dict get $target halo] * $dbu)}]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
  }
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells within [dict get $target halo] um of a macro"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan loads reachable from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set first_stage $::env(SCAN_SYNC_FIRST)
set visited {}
set problems {}
set lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend problems "[$bterm getName] unconnected"
    continue
  }
  set count 0
  set clocks {}
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "[$bterm getName] branches or stops after $count flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "block"} {
      set last ""
      set count -1
      break
    }
    if {[dict exists $visited [$object getName]]} {
      lappend problems "[$bterm getName] meets [$object getName] twice"
      break
    }
    dict set visited [$object getName] 1
    dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
    set last $object
    set net [[$object findITerm QN] getNet]
    incr count
  }
  if {$count < 0} continue
  incr chains
  lappend lengths $count
  if {[dict size $clocks] != 1} {
    lappend problems "[$bterm getName] mixes clocks [dict keys $clocks]"
  }
  if {$first_stage ne "" && $last ne "" && [regexp $first_stage [$last getName]]} {
    lappend problems "[$bterm getName] ends on the synchronizer stage [$last getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set limit [dict get $target chain_limit]
set ok [expr {$chains > 0 && $longest <= $limit && [dict size $visited] == $scan_flops && ![llength $problems]}]
if {[dict exists $target chain_count]} {
  set ok [expr {$ok && $chains == [dict get $target chain_count]}]
}
verdict scan_chains $ok "$chains chains of [lsort -integer $lengths] flops, [dict size $visited] of $scan_flops scan flops, longest $longest, target at most $limit [lrange $problems 0 3]"

if {$failed} {
  puts "floorplan check: $failed failed"
  exit 1
}
puts "floorplan check: all passed"
