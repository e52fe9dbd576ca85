set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set modes {func shift}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "handoff: FAIL $message"
}
proc finish {step} {
  if {[llength $::failures]} {
    puts "handoff: $::env(DESIGN) $step FAILED: [llength $::failures] problems"
    exit 1
  }
  puts "handoff: $::env(DESIGN) $step passed"
  exit 0
}

# one corner's timing view, in a session of its own
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_liberty $out/${design}_$corner.lib
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    fail "${design}_$corner.lib holds no cell $design"
    finish "$corner view"
  }

  # arcs by the pin that they end on
  set roles {}
  set related {}
  foreach arcs [$cell timing_arc_sets] {
    set to [get_full_name [$arcs to]]
    dict lappend roles $to [$arcs role]
    if {[$arcs role] eq "Reg Clk to Q"} {
      dict set related $to [get_full_name [$arcs from]]
    }
  }

  # ports of the layout, each with its arcs
  set ports [open $work/ports.txt]
  set names {}
  set clocks {}
  set outputs {}
  while {[gets $ports line] >= 0} {
    lassign $line name direction kind value
    lappend names $name
    if {$kind eq "clock"} {
      dict set clocks $name $value
    }
    set pin [get_lib_pins -quiet [get_full_name $cell]/$name]
    if {![llength $pin]} {
      fail "$corner: port $name has no pin"
      continue
    }
    if {[get_property $pin direction] ne $direction} {
      fail "$corner: $name is [get_property $pin direction], the layout's port is $direction"
    }
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "output"} {
      if {![dict exists $related $name]} {
        fail "$corner: output $name has no clock-to-output arc"
      } elseif {[dict get $related $name] ne $kind} {
        fail "$corner: output $name is launched by [dict get $related $name], in the layout by $kind"
      } else {
        dict set outputs $name $value
      }
    } elseif {$kind eq "clock" && "max clock tree path" ni $found} {
      fail "$corner: clock $name has no clock tree arc"
    } elseif {$kind eq "data" && "setup" ni $found && "recovery" ni $found} {
      fail "$corner: input $name has no setup arc"
    }
  }
  close $ports
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_full_name $pin] ni $names} {
      fail "$corner: pin [get_full_name $pin] is no port of the layout"
    }
  }

  # clock-to-output, from the clock pin through the view's clock tree
  # The view is timed inside a wrapper with the same ports, each output loaded as the SDC loads it.
  read_verilog $work/wrapper.v
  link_design ${design}_wrapper
  dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]
  dict for {output clock} $related {
    set_output_delay 0 -clock $clock [get_ports $output]
  }
  set measured {}
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    dict set measured [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]]
  }
  set result [open $work/clock_to_output_$corner.txt w]
  dict for {output time} $measured {
    puts $result [list $output $time]
  }
  close $result

  # each output against the layout, at the corner of its libraries, and against the slower view
  # The view is extracted without the via resistances, so it may stray from the layout by up to 2%.
  set slower {}
  if {[info exists ::env(VIEW_SLOWER)] && $::env(VIEW_SLOWER) ne ""} {
    set previous [open $::env(VIEW_SLOWER)]
    while {[gets $previous line] >= 0} {
      dict set slower {*}$line
    }
    close $previous
  }
  set spans {}
  set worst 0
  dict for {output layout} $outputs {
    if {![dict exists $measured $output]} {
      fail "$corner: output $output is not timed through the view"
      continue
    }
    set time [dict get $measured $output]
    set clock [dict get $related $output]
    dict lappend spans $clock [list $time $output]
    if {$time <= 0} {
      fail [format "%s: %s clock-to-output %.1f ps" $corner $output $time]
    }
    if {$corner eq $::env(LAYOUT_CORNER)} {
      set stray [expr {($time - $layout) / $layout}]
      if {abs($stray) > abs($worst)} {
        set worst $stray
      }
      if {abs($stray) > 0.02} {
        fail [format "%s: %s clock-to-output %.1f ps in the view, %.1f ps in the layout" $corner $output $time $layout]
      }
    }
    if {[dict size $slower]} {
      if {![dict exists $slower $output]} {
        fail "$corner: $output has no clock-to-output in [file tail $::env(VIEW_SLOWER)]"
      } elseif {$time >= [dict get $slower $output]} {
        fail [format "%s: %s clock-to-output %.1f ps, not below %.1f ps of %s" \
          $corner $output $time [dict get $slower $output] [file tail $::env(VIEW_SLOWER)]]
      }
    }
  }
  dict for {clock times} $spans {
    set sorted [lsort -real -index 0 $times]
    puts [format "handoff: %s %s clock-to-output %.1f ps (%s) to %.1f ps (%s), %d outputs" \
      $corner $clock {*}[lindex $sorted 0] {*}[lindex $sorted end] [llength $sorted]]
  }
  if {$corner eq $::env(LAYOUT_CORNER)} {
    puts [format "handoff: %s view against the layout: %+.1f%% at the output that strays most" $corner [expr {100 * $worst}]]
  }
  finish "$corner view"
}

# routed layout at the slow corner
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(LIBS) $::env(MACRO_LIBS)]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# one scene a mode, one for each written SDC and one for the SDC of the views
# Scenes must exist before the parasitics are read, or the later ones are timed without them.
foreach mode [concat $modes [lmap mode $modes { string cat $mode _written }] view] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libs
}

# parasitics
# The technology LEF gives the vias no resistance, so they take the values of the platform's setRC.tcl
# in ohms a cut. The platform's rules hold one process corner, so the fast corner gets the same file.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${design}_slow.spef
file copy -force $out/${design}_slow.spef $out/${design}_fast.spef
set messages ""
if {[catch {with_output_to_variable messages { read_spef $out/${design}_slow.spef }} error]} {
  fail "${design}_slow.spef does not read back: $error"
} elseif {[regexp -line {^\[(WARNING|ERROR) [^\n]*} $messages first]} {
  fail "${design}_slow.spef: $first"
}

# constraints of each mode, written without the mode variable
# The port budgets are taken from the mean clock arrival of the routed layout, with its parasitics.
set ::clock_tree_built 1
foreach mode $modes {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)
  set_mode $mode
  set_propagated_clock [all_clocks]
  set messages ""
  with_output_to_variable messages { write_sdc -mode $mode $out/${design}_$mode.sdc }
  if {[regexp -line {^\[(WARNING|ERROR) [^\n]*} $messages first]} {
    fail "${design}_$mode.sdc: $first"
  }
  # write_sdc leaves out the STA setting that times a reset's assertion through the synchronizers'
  # clears, so it is put back at the head of the written file
  if {$::sta_preset_clear_arcs_enabled} {
    set file [open $out/${design}_$mode.sdc]
    set written [read $file]
    close $file
    set file [open $out/${design}_$mode.sdc w]
    puts $file "# reset assertions are timed through the reset synchronizers' clear-to-output arcs"
    puts $file "set ::sta_preset_clear_arcs_enabled 1"
    puts -nonewline $file $written
    close $file
  }
}
unset ::env(SIGNOFF_MODE)

# written constraints read back, and timed as the SDC of the project times the layout
foreach mode $modes {
  read_sdc -mode ${mode}_written $out/${design}_$mode.sdc
  set_mode ${mode}_written
  if {![llength [all_clocks]]} {
    fail "${design}_$mode.sdc has no clocks"
  }
  foreach {check delay} {setup max hold min} {
    foreach {label selection} [list all {} "from inputs" [list -from [all_inputs]] "to outputs" [list -to [all_outputs]]] {
      set slacks {}
      foreach scene [list $mode ${mode}_written] {
        set ends [find_timing_paths {*}$selection -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
      }
      lassign $slacks project written
      if {$project eq "none" || $written eq "none"} {
        fail "$mode $check $label: no timed path, $project by the project's SDC, $written by the written one"
        continue
      }
      puts [format "handoff: %s %s %s: %.2f ps by the project's SDC, %.2f ps by the written one" \
        $mode $check $label $project $written]
      if {abs($project - $written) > 0.05} {
        fail [format "%s %s %s: the written SDC gives %.2f ps against %.2f ps" $mode $check $label $written $project]
      }
    }
  }
}

# ports for the Liberty sessions
# An input that the functional mode holds constant needs no arc, and a clock is timed at its own period.
# Each output keeps its clock and its clock-to-output in this layout, for the slow view to match, timed
# with the SDC that the views were written from. write_timing_model leaves out the derates, so they are
# taken off here as well.
read_sdc -mode view $::env(VIEW_SDC)
set_mode view
set_propagated_clock [all_clocks]
unset_timing_derate
set outputs {}
foreach end [find_timing_paths -scenes view -path_delay max -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
  dict set outputs [get_full_name [$end pin]] [list [get_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]]]
}
set_mode func
set ports [open $work/ports.txt w]
set periods {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set periods [get_full_name $source] [get_property $clock period]
  }
}
set directions {}
set bits {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$direction eq "output"} {
    if {![dict exists $outputs $name]} {
      fail "output $name has no timed path in the layout"
      continue
    }
    puts $ports [list $name $direction {*}[dict get $outputs $name]]
  } elseif {[dict exists $periods $name]} {
    puts $ports [list $name $direction clock [dict get $periods $name]]
  } elseif {$value ne "X"} {
    puts $ports [list $name $direction constant $value]
  } else {
    puts $ports [list $name $direction data -]
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  } else {
    set base $name
  }
  dict set directions $base $direction
}
close $ports

set wrapper [open $work/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
set connections {}
dict for {base direction} $directions {
  if {[dict exists $bits $base]} {
    set range [dict get $bits $base]
    puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $base;"
  } else {
    puts $wrapper "  $direction $base;"
  }
  lappend connections ".$base\($base\)"
}
puts $wrapper "  $design u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# abstract against the layout and the specification
# Every signal pin must match its port's shape in the layout and lie on the edge that the floorplan
# names, and the supplies must reach the layer that feeds them.
set pin_edges [dict create \
  orbg_tile {* south} \
  orbg_top {{s_axis_* core_clk core_rst_n fabric_clk fabric_rst_n scan_en test_mode scan_in*} west {m_axis_* scan_out*} east}]
set supply_layers {orbg_tile M6 orbg_top M9}
set block [ord::get_db_block]
set die [$block getDieArea]
read_lef $out/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef holds no macro $design"
  finish layout
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "$design.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}
proc shapes {mterm} {
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  dict lappend supplies [$net getSigType] $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$design.lef has no supply pin $name"
    continue
  }
  set shapes [shapes $mterm]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  puts "handoff: supply $name [$mterm getSigType], [llength $shapes] shapes on [join $layers {, }]"
  if {[$mterm getSigType] ne [$net getSigType]} {
    fail "supply $name is [$mterm getSigType] in the LEF, [$net getSigType] in the layout"
  }
  if {[dict get $supply_layers $design] ni $layers} {
    fail "supply $name has no shape on [dict get $supply_layers $design]"
  }
}
if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
  fail "the layout has supplies [dict keys $supplies], not both power and ground"
}

# signal pins
set counts {}
set signals 0
set rows {}
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signals
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$design.lef has no pin $name"
    continue
  }
  if {[$bterm getIoType] ne [$mterm getIoType]} {
    fail "$name is [$mterm getIoType] in the LEF, [$bterm getIoType] in the layout"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [shapes $mterm]
  if {![llength $shapes]} {
    fail "$name has no shape in the LEF"
    continue
  }
  if {[lsort $boxes] ne [lsort $shapes]} {
    fail "$name is {[lsort $shapes]} in the LEF, {[lsort $boxes]} in the layout"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$layer ne $::env(PIN_LAYER)} {
    fail "$name is on $layer, not $::env(PIN_LAYER)"
  }
  set edge inside
  if {$x0 <= 0} {
    set edge west
  } elseif {$x1 >= [$master getWidth]} {
    set edge east
  } elseif {$y0 <= 0} {
    set edge south
  } elseif {$y1 >= [$master getHeight]} {
    set edge north
  }
  set expected ""
  foreach {patterns side} [dict get $pin_edges $design] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  dict incr counts $edge
  if {$edge ne $expected} {
    fail "$name is on the $edge edge, not the $expected edge"
  }
  lappend rows [list $edge [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}] \
    $name [string tolower [$mterm getIoType]] $layer]
}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr pins
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "$design.lef pin [$mterm getName] is no port of the layout"
  }
}
puts "handoff: $design.lef has $pins signal pins for $signals ports, by edge: $counts"

# pin table, by edge and then along it
set table [open $out/${design}_pins.csv w]
puts $table "pin,direction,layer,edge,x_um,y_um"
set by_edge {}
foreach row [lsort -real -index 1 [lsort -real -index 2 $rows]] {
  lassign $row edge x y name direction layer
  dict lappend by_edge $edge [list $name $direction $layer $edge $x $y]
}
foreach edge {west south east north inside} {
  if {![dict exists $by_edge $edge]} continue
  foreach row [dict get $by_edge $edge] {
    lassign $row name direction layer side x y
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $side $x $y]
  }
}
close $table
if {!$signals} {
  fail "the layout has no signal ports"
}

finish layout
