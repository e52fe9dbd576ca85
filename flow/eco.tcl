source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set started [clock seconds]
file delete $out/8_eco.odb $out/8_eco.def $out/8_eco_report.txt $out/8_eco_before.spef $out/8_eco_after.spef \
  $out/8_eco_drc.rpt $out/8_eco_antenna.rpt $out/8_eco_congestion.rpt

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# setup and hold at each corner, worst and total negative
proc slacks {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      foreach {kind value} [list worst [worst_slack -$side -corner $corner] tns [total_negative_slack -$side -corner $corner]] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
          fail "$corner $check $kind slack cannot be measured: $value"
        }
        dict set figures $corner $check $kind $value
      }
    }
  }
  return $figures
}

# extraction, read back at each corner, then the constraints again
# The port budgets count from the mean clock arrival, which the SDC takes from the timing of the moment.
# Read before extraction, it takes the unextracted arrival, and the fast hold of the top's input ports
# then reads several picoseconds better than at sign-off.
proc extracted_slacks {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::out/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::out/$name.spef
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  return [slacks]
}

proc cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
      lappend pins [list {} [$bterm getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# nets named in a message, by name or by a pin
proc named_nets {text} {
  set found {}
  foreach word [regexp -all -inline {[^\s,;:()'"]+} $text] {
    set word [string map {\\ {}} $word]
    set net [$::block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance terminal]} {
      set inst [$::block findInst $instance]
      if {$inst ne "NULL" && [$inst findITerm $terminal] ne "NULL"} {
        set net [[$inst findITerm $terminal] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && [$net getName] ni $found} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The slack is read as it stands, so that a buffer of repair_design on a critical net is repaired too.
proc missed {check margin} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach corner $::env(CORNERS) {
    if {[worst_slack -$side -corner $corner] < $margin} {
      return 1
    }
  }
  return 0
}

set before [extracted_slacks 8_eco_before]
set cells_before [cells]
set pins_before [net_pins]

# repair with the flow's margins
# Each repair runs only where its margin is missed at some corner, because the hold repair also pads
# endpoints that meet the margin narrowly, and would change a tile that needs no repair.
global_route -start_incremental

# macro clock drivers sized again on the extracted wires
# The tree step sizes each macro's clock driver on placement estimates, and the routed wires moved one
# SRAM's clock pin by up to 8 ps against the registers' mean. A driver whose larger miss at the two
# corners exceeds ECO_MACRO_CLOCK_BOUND takes the size of CTS_MACRO_BUFFER that misses least, read on the
# extracted wires of the nets as they are.
proc corner_arrival {pin clock corner} {
  with_output_to_variable report { report_arrival -scene $corner $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report line early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc macro_miss {pin clock aim} {
  set miss 0.0
  set reached {}
  foreach corner $::env(CORNERS) {
    set arrival [corner_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      fail "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    lappend reached [format %.1f [expr {$arrival - [dict get $aim $corner]}]]
    set miss [expr {max($miss, abs($arrival - [dict get $aim $corner]))}]
  }
  return [list $miss $reached]
}

if {$::env(CTS_DETACHED_MACROS) ne ""} {
  set aims {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MACROS)} continue
    set macro_pin [get_pins [$inst getName]/$::env(CTS_DETACHED_PIN)]
    set driver ""
    foreach iterm [[[$inst findITerm $::env(CTS_DETACHED_PIN)] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_MACRO_BUFFER)} {
      fail "the clock driver of [get_full_name $macro_pin] is none of CTS_MACRO_BUFFER"
    }

    # the registers' mean arrival on the macro's clock, at each corner
    set clock ""
    foreach candidate [all_clocks] {
      if {[corner_arrival $macro_pin [get_name $candidate] [lindex $::env(CORNERS) 0]] ne ""} {
        set clock [get_name $candidate]
      }
    }
    if {$clock eq ""} {
      fail "no clock reaches [get_full_name $macro_pin]"
    }
    if {![dict exists $aims $clock]} {
      set registers {}
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend registers $pin
        }
      }
      foreach corner $::env(CORNERS) {
        set total 0.0
        foreach pin $registers {
          set total [expr {$total + [corner_arrival $pin $clock $corner]}]
        }
        dict set aims $clock $corner [expr {$total / [llength $registers] + $::env(CTS_MACRO_OFFSET)}]
      }
    }
    set aim [dict get $aims $clock]

    lassign [macro_miss $macro_pin $clock $aim] miss reached
    set kept [[$driver getMaster] getName]
    if {$miss <= $::env(ECO_MACRO_CLOCK_BOUND)} {
      puts [format "eco: macro clock %s at %s ps from the aim, within %s ps, %s kept" [get_full_name $macro_pin] \
        $reached $::env(ECO_MACRO_CLOCK_BOUND) $kept]
      continue
    }
    set kept_reached $reached
    set chosen $kept
    set chosen_miss $miss
    set chosen_reached $reached
    foreach cell $::env(CTS_MACRO_BUFFER) {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      lassign [macro_miss $macro_pin $clock $aim] miss reached
      if {$miss < $chosen_miss} {
        set chosen $cell
        set chosen_miss $miss
        set chosen_reached $reached
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "eco: macro clock %s at %s ps from the aim with %s, %s ps with %s" [get_full_name $macro_pin] \
      $kept_reached $kept $chosen_reached $chosen]
  }
}

repair_design
if {[missed setup $::env(SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
if {[missed hold $::env(HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# hold endpoints that the repair left
# repair_timing -hold can give up on a few endpoints, so each of them gets a delay cell of its own in
# front of the pin, where its setup slack allows.
set mended {}
foreach corner $::env(CORNERS) {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(HOLD_MARGIN)] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {$name in $mended || [$pin is_top_level_port]} continue
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $late] && [sta::time_sta_ui [[lindex $late 0] slack]] < $::env(SETUP_MARGIN) + $::env(ECO_HOLD_SETUP_RESERVE)} continue
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
    lappend mended $name
  }
}

# changes of the repair
set cells_after [cells]
set inserted {}
set resized {}
set removed {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend inserted $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    lappend resized $name
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# legalize the changed cells only
set changed {}
foreach name [concat $inserted $resized] {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} error]} {
  fail "placement: $error"
}

set cells_after [cells]
set moved {}
dict for {name entry} $cells_after {
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange $entry 1 end]} {
    lappend moved $name
  }
}

# nets whose pins changed or moved
set pins_after [net_pins]
set shifted {}
foreach name [concat $inserted $resized $moved] {
  dict set shifted $name 1
}
set touched {}
dict for {name pins} $pins_after {
  set touch [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {!$touch && [dict exists $shifted [lindex $pin 0]]} {
      set touch 1
    }
  }
  if {$touch} {
    lappend touched $name
  }
}

# route of the touched nets
# The detailed router can stop on a pin without an access point on a net that the repair did not touch.
# The wires of the nets that it names are taken out too, and the route is run again.
set rerouted [llength $touched]
set routes 0
if {[llength $inserted] || [llength $resized] || [llength $removed] || [llength $moved] || [llength $touched]} {
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[catch {global_route -end_incremental -congestion_report_file $out/8_eco_congestion.rpt} error]} {
    fail "global route: $error"
  }
  while 1 {
    incr routes
    if {![catch {detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $out/8_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)} error]} break
    set blocked [named_nets $error]
    if {![llength $blocked] || $routes >= $::env(ECO_ROUTE_TRIES)} {
      fail "detailed route $routes: $error"
    }
    puts "eco: route $routes stopped on [llength $blocked] nets, routing them again: [join [lrange $blocked 0 9] {, }]"
    foreach name $blocked {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr rerouted [llength $blocked]
  }
  if {[file size $out/8_eco_drc.rpt] > 0} {
    fail "the router left violations in $out/8_eco_drc.rpt"
  }
  set antennas [check_antennas -report_file $out/8_eco_antenna.rpt]
  if {$antennas != 0} {
    fail "$antennas antenna violations on the rerouted layout, see $out/8_eco_antenna.rpt"
  }
  set after [extracted_slacks 8_eco_after]
} else {
  set after $before
}

# report
set report [open $out/8_eco_report.txt w]
puts $report [format "%-11s %-21s %-21s" "" "  before" "  after"]
puts $report [format "%-5s %-5s %9s %11s %9s %11s" corner check worst tns worst tns]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts $report [format "%-5s %-5s %9.1f %11.1f %9.1f %11.1f" $corner $check \
      [dict get $before $corner $check worst] [dict get $before $corner $check tns] \
      [dict get $after $corner $check worst] [dict get $after $corner $check tns]]
  }
}
puts $report ""
foreach {label names} [list "cells inserted" $inserted "cells resized" $resized "cells removed" $removed "cells moved" $moved] {
  puts $report "$label [llength $names]"
  foreach name [lrange [lsort $names] 0 [expr {$::env(ECO_LISTED_CELLS) - 1}]] {
    puts $report "  $name"
  }
  if {[llength $names] > $::env(ECO_LISTED_CELLS)} {
    puts $report "  and [expr {[llength $names] - $::env(ECO_LISTED_CELLS)}] more"
  }
}
puts $report "hold endpoints mended [llength $mended]"
puts $report "nets rerouted $rerouted"
puts $report "detailed routes $routes"
puts $report "wall time [expr {[clock seconds] - $started}] s"
close $report

# verdict
set missed {}
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    set worst [dict get $after $corner $check worst]
    if {$worst < 0} {
      lappend missed [format "%s %s %.1f ps" $corner $check $worst]
    }
  }
}
if {[llength $missed]} {
  fail "violations remain: [join $missed {, }], see $out/8_eco_report.txt"
}
if {$routes} {
  write_db $out/8_eco.odb
  write_def $out/8_eco.def
} else {
  # a copy keeps its source's date, which would leave the stage older than its inputs
  file copy -force $::env(INPUT_DB) $out/8_eco.odb
  file mtime $out/8_eco.odb [clock seconds]
  write_def $out/8_eco.def
}
foreach corner $::env(CORNERS) {
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $corner [dict get $after $corner setup worst] [dict get $after $corner hold worst]]
}
puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, [llength $moved] moved, $rerouted nets rerouted"
