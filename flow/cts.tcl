source flow/corners.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set out $::env(STAGE_DIR)

# macro clock pins off the tree
# The tree builder puts SRAMs on a tree of their own, clocked well before the registers, so their clock
# pins are taken off before the tree and hung on the register tree after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MACROS)} continue
  set iterm [$inst findITerm $::env(CTS_DETACHED_PIN)]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# clock tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slew_aim {}
if {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne ""} {
  set slew_aim [list -max_slew $::env(CTS_MAX_SLEW)]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) {*}$slew_aim \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR)

# macro clock pins onto the register tree
# Each macro gets a buffer of its own on the net that feeds the nearest leaf buffer, so that it is clocked
# with the leaf's registers and its pin load stays off their clock slew.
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
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set parent $best
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  $iterm connect $parent
  set dbu [$block getDbUnitsPerMicron]
  set name [[$iterm getInst] getName]
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $name/$::env(CTS_DETACHED_PIN)] \
    -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  puts "cts: $name clock behind [get_full_name $buffer] on [$parent getName]"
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
