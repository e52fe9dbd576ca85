source flow/corners.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)

# macro clock pins off the tree
# The tree builder puts SRAMs on a tree of their own, clocked well before the registers, so their clock
# pins are taken off before the tree and hung on the register tree after it. A macro behind a clock gate
# of its own keeps its gate, whose clock pin is taken off instead.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MACROS)} continue
  set macro_pin [$inst getName]/$::env(CTS_DETACHED_PIN)
  set iterm [$inst findITerm $::env(CTS_DETACHED_PIN)]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
  }
  lappend macro_clocks [list $iterm [$iterm getNet] $macro_pin]
  $iterm disconnect
}

# designed distribution
# Where a level has one, its script builds the clock's distribution from the port to a tap a column,
# and the tree builder builds only the local trees below the taps.
if {$::env(CTS_TRUNK_SCRIPT) ne ""} {
  source $::env(CTS_TRUNK_SCRIPT)
  detailed_placement
  set_cts_config -skip_nets [lmap net $trunk_nets {$net getName}]
}

# clock tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slew_aim {}
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} {
  set slew_aim [list -max_slew $::env(CTS_MAX_SLEW)]
}
if {$::env(CTS_CLONE_GATES)} {
  lappend slew_aim -clone_clock_gates
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) {*}$slew_aim \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR)

# macro clock pins onto the register tree
# Each macro gets a buffer of its own on a net of the register tree near it, so that its pin load stays
# off the registers' clock slew, or a macro behind a clock gate of its own hangs the gate there. The nets
# tried are those of the paths from the four nearest leaf nets up to the tap, and of them only the nets
# with a pin near the macro's driver. The pair of net and cell whose larger miss of the registers' mean
# plus CTS_MACRO_OFFSET at the two corners is least is kept.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        } elseif {[string match *DF* $cell]} {
          set registers 1
        }
      }
      if {$registers} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# nets from a leaf up to the tap
proc path_to_tap {net} {
  set path {}
  while {1} {
    set source [driver $net]
    if {$source eq "" || [$net isDoNotTouch]} break
    lappend path $net
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {[driver $net] eq ""} break
  }
  return $path
}

# rising arrival of a clock at a pin at one corner, midway between the early and the late one
proc corner_arrival {pin clock corner} {
  with_output_to_variable report { report_arrival -scene $corner $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report line early late]} {
    error "cts: no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

if {[llength $macro_clocks]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set dbu [$block getDbUnitsPerMicron]
set hung {}
foreach entry $macro_clocks {
  lassign $entry iterm root macro_pin
  lassign [$iterm getAvgXY] found x y

  # nearest leaf nets
  set leaves {}
  foreach net [leaf_nets $root] {
    set source [driver $net]
    if {$source eq ""} continue
    lappend leaves [list $net [distance $source $x $y]]
  }
  set leaves [lrange [lsort -integer -index 1 $leaves] 0 3]
  set best [lindex $leaves 0 0]

  # candidate nets
  # A net counts as near when one of its pins lies within 40 um of the macro's driver, because the
  # placement estimate of a longer wire to the gate put the pin up to 5.5 ps early against the routed one.
  set reach [expr {40 * $dbu}]
  set candidates {}
  foreach leaf $leaves {
    foreach net [path_to_tap [lindex $leaf 0]] {
      if {$net in $candidates} continue
      set nearest ""
      foreach pin [$net getITerms] {
        set length [distance $pin $x $y]
        if {$nearest eq "" || $length < $nearest} { set nearest $length }
      }
      if {$net eq $best || $nearest <= $reach} { lappend candidates $net }
    }
  }

  # mean arrival at the registers of the macro's clock
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] in [lmap bterm [$root getBTerms] {$bterm getName}]} {
        set clock $candidate
      }
    }
  }
  # The aim is taken at each corner, because a gate or buffer into the pin's 25 fF scales apart from
  # the tree's buffers, and a choice made at the slow corner alone missed by up to 14 ps at the fast one.
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
  }
  set clock_name [get_name $clock]
  set aim {}
  foreach corner $::env(CORNERS) {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [corner_arrival $pin $clock_name $corner]}]
    }
    dict set aim $corner [expr {$total / [llength $registers] + $::env(CTS_MACRO_OFFSET)}]
  }

  # macro driver on the nearest leaf
  # A macro's clock gate loads the tree no more than a register does, so the gate takes the net itself
  # and the given cells are its own sizes.
  $iterm connect $best
  set name [[$iterm getInst] getName]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set driver_inst [$iterm getInst]
    set driver_input $iterm
  } else {
    set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_MACRO_BUFFER) 0] -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_macro -net_name clknet_macro]
    set driver_inst [$block findInst [get_full_name $buffer]]
    set driver_input [$driver_inst findITerm A]
  }
  lappend hung [list $macro_pin $driver_inst $driver_input $candidates $clock_name $aim]
}

# net and cell of each macro driver
# Each driver input is tried on each candidate net, and the driver in each of the given cells, with the
# arrival read at the macro pin, because one step of the tree is 20 to 30 ps and the driver's delay into
# the pin varies with the cell and the wire. The choice is made a second time with every driver in place,
# because a driver hung later on the same net delayed an earlier macro by up to 3.4 ps.
foreach round {1 2} {
  foreach entry $hung {
    lassign $entry macro_pin driver_inst driver_input candidates clock_name aim
    set chosen ""
    foreach net $candidates {
      $driver_input disconnect
      $driver_input connect $net
      foreach cell $::env(CTS_MACRO_BUFFER) {
        $driver_inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set reached {}
        set miss 0.0
        foreach corner $::env(CORNERS) {
          set arrival [corner_arrival [get_pins $macro_pin] $clock_name $corner]
          lappend reached [format "%.1f" $arrival]
          set miss [expr {max($miss, abs($arrival - [dict get $aim $corner]))}]
        }
        puts [format "cts: round %d %s tried %s on %s, estimated %s ps, miss %.1f ps" $round $macro_pin \
          $cell [$net getName] $reached $miss]
        if {$chosen eq "" || $miss < $chosen_miss} {
          set chosen [list $net $cell]
          set chosen_arrival $reached
          set chosen_miss $miss
        }
      }
    }
    lassign $chosen net cell
    $driver_input disconnect
    $driver_input connect $net
    $driver_inst swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: round %d %s clock behind %s (%s) on %s, aim %s ps, estimated %s ps at corners %s" $round \
      $macro_pin [$driver_inst getName] $cell [$net getName] [lmap corner $::env(CORNERS) {format %.1f [dict get $aim $corner]}] \
      $chosen_arrival $::env(CORNERS)]
  }
}

# constraints again with the tree
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage 6_cts
report_clock_skew -digits 1 >> $out/6_cts_timing.txt
report_design_area > $out/6_cts_area.txt

write_db $out/6_cts.odb
write_def $out/6_cts.def
