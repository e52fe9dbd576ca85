foreach name {CLOCKS_LEVEL CLOCKS_CORNER CLOCKS_DIR} {
  if {![info exists ::env($name)]} {
    puts "clocks: FAIL $name is not set"
    exit 1
  }
}
set level $::env(CLOCKS_LEVEL)
set corner $::env(CLOCKS_CORNER)
set out $::env(CLOCKS_DIR)
set report_file $out/${level}_$corner.txt
set lines {}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "clocks: FAIL $message"
}
proc finish {} {
  set report [open $::report_file w]
  foreach line $::lines {
    puts $report $line
  }
  puts $report ""
  foreach message $::failures {
    puts $report "clocks: FAIL $message"
  }
  if {![llength $::failures]} {
    puts $report "clocks: PASS"
  }
  close $report
  if {[llength $::failures]} {
    puts "clocks: $::level $::corner FAILED: [llength $::failures] problems, see $::report_file"
    exit 1
  }
  puts "clocks: PASS $::level $::corner"
  exit 0
}

# level settings
switch $level {
  tile {
    set design orbg_tile
    set clocks {core_clk CLOCKS_TILE_SKEW}
    set inputs {CLOCKS_LIBS CLOCKS_SDC CLOCKS_EMPTY_CELLS TILE_NETLIST TILE_SPEF}
  }
  top {
    set design orbg_top
    set clocks {core_clk CLOCKS_CORE_SKEW fabric_clk CLOCKS_FABRIC_SKEW}
    set inputs {CLOCKS_LIBS CLOCKS_SDC CLOCKS_EMPTY_CELLS TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF}
  }
  default {
    puts "clocks: FAIL unknown level $level"
    exit 1
  }
}

lappend lines "$design, $corner corner, func mode, propagated clocks"

# limits in ps, from make
# The insertion limit holds at the slow corner only, so make gives it as none at the others.
set limits {}
set limit_names [concat [dict values $clocks] CLOCKS_MAX_INSERTION]
if {$level eq "top"} {
  lappend limit_names CLOCKS_TILE_OFFSET
}
foreach name $limit_names {
  if {![info exists ::env($name)]} {
    fail "limit $name is not set"
    continue
  }
  set value $::env($name)
  if {[string is double -strict $value] && $value > 0} {
    dict set limits $name $value
  } elseif {$name eq "CLOCKS_MAX_INSERTION" && $value eq "none"} {
    dict set limits $name none
  } else {
    fail "limit $name is not a positive number: '$value'"
  }
}

# inputs
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} finish
set libs $::env(CLOCKS_LIBS)
set sdc $::env(CLOCKS_SDC)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set netlists [list $tile_netlist]
set files [concat $libs $sdc $tile_netlist $tile_spef]
if {$level eq "top"} {
  set top_spef $::env(TOP_SPEF)
  lappend netlists $::env(TOP_NETLIST)
  lappend files $::env(TOP_NETLIST) $top_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} finish

lappend lines "libraries: [llength $libs] files from [file dirname [lindex $libs 0]], [file tail [lindex $libs 0]] first"
foreach file [concat $netlists $tile_spef [expr {$level eq "top" ? $top_spef : ""}] $sdc] {
  lappend lines "input: $file"
}

# netlists, linked from Liberty
# No LEF is read, so the tile links as its netlist and keeps its boundary pins for read_spef -path.
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $design]} {
  fail "$design does not link"
  finish
}
if {[sta::unit_scale time] != 1e-12} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
  finish
}
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
  if {$reference eq "orbg_tile" || [llength [get_lib_cells -quiet */$reference]]} continue
  set empty 0
  foreach pattern $::env(CLOCKS_EMPTY_CELLS) {
    if {[string match $pattern $reference]} { set empty 1 }
  }
  if {!$empty} {
    fail "$reference has no Liberty view"
  }
}
set tiles {}
if {$level eq "top"} {
  foreach tile [get_cells -filter "ref_name == orbg_tile" *] {
    dict set tiles [get_full_name $tile] {}
  }
  if {![dict size $tiles]} {
    fail "the top holds no orbg_tile"
    finish
  }
}

# parasitics, the tile's for each copy
proc read_parasitics {file args} {
  set messages ""
  if {[catch {with_output_to_variable messages { read_spef {*}$args $file }} error]} {
    fail "$file [lindex $args end]: $error [string range $messages 0 200]"
  } elseif {[regexp -line {^\[(WARNING|ERROR) [^\n]*} $messages first]} {
    fail "$file [lindex $args end]: $first"
  }
}
if {$level eq "top"} {
  read_parasitics $top_spef
  foreach tile [dict keys $tiles] {
    read_parasitics $tile_spef -path $tile
  }
} else {
  read_parasitics $tile_spef
}

# functional constraints with the tree
# The tree is marked as built, as after the clock tree stage, so that the port budgets count from the
# mean arrival.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set missing 0
foreach clock [dict keys $clocks] {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "the SDC defines no $clock"
    incr missing
  }
}
if {$missing} finish

# clock nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
  set unannotated ?
  set partial ?
}
# The pin property is_clock names a Liberty clock pin, so sta::is_clock tells whether the clock
# reaches a driver, and for a port whether it reaches the port's loads.
set clock_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin]} {
    set pins $pin
  } elseif {[llength $port]} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  } else {
    fail "unannotated driver $name is not a pin or port"
    continue
  }
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      lappend clock_drivers $name
      break
    }
  }
}
if {[llength $clock_drivers]} {
  fail "[llength $clock_drivers] clock nets without parasitics, driven by [join [lrange $clock_drivers 0 4] {, }]"
}
lappend lines "parasitics: $unannotated drivers without them and $partial in part, [llength $clock_drivers] of them on a clock net"

# rising-edge arrival at a pin, midway between early and late, where the symmetric derates cancel
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set count [llength $values]
  list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]
}

set row_format "%-10s %-26s %6s %8s %8s %8s %8s %11s %10s"
set table [list [format $row_format clock sinks count "min ps" "mean ps" "max ps" "skew ps" "skew limit" "max limit"]]
set details {}
set origins {}
set own_means {}
foreach {clock skew_name} $clocks {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [rise_arrival $source $clock]
  if {$origin eq ""} {
    fail "$clock has no rising arrival at its source [get_full_name $source]"
    continue
  }
  dict set origins $clock $origin

  # flip-flops
  # SRAMs and clock gates have clock pins too, but they are reported on their own rows.
  set rising {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set rising [get_full_name $pin] 1
  }
  set flops {}
  set other_edge 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $pin]
    if {![dict exists $rising $name]} {
      incr other_edge
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      fail "no rising arrival of $clock at $name"
      continue
    }
    dict set flops $name [expr {$arrival - $origin}]
  }
  if {$other_edge} {
    fail "$other_edge flip-flops on $clock are not triggered by its rising edge"
  }
  if {![dict size $flops]} {
    fail "$clock reaches no flip-flop"
    continue
  }

  # top flip-flops apart from each tile's
  set own {}
  set by_tile {}
  dict for {name arrival} $flops {
    set head [string range $name 0 [expr {[string first / $name] - 1}]]
    if {[dict exists $tiles $head]} {
      dict lappend by_tile $head $arrival
    } else {
      lappend own $arrival
    }
  }

  # every flip-flop
  lassign [statistics [dict values $flops]] count low mean high
  set skew [expr {$high - $low}]
  set skew_limit [dict get $limits $skew_name]
  set insertion_limit [dict get $limits CLOCKS_MAX_INSERTION]
  set sinks [expr {[dict size $by_tile] ? "flip-flops, top and tiles" : "flip-flops"}]
  lappend table [format $row_format $clock $sinks $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew] $skew_limit $insertion_limit]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %d flip-flops, limit %s ps" $clock $skew $count $skew_limit]
  }
  if {$insertion_limit ne "none" && $high > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps, limit %s ps" $clock $high $insertion_limit]
  }
  if {[llength $own]} {
    lassign [statistics $own] count low own_mean high
    dict set own_means $clock $own_mean
    if {[dict size $by_tile]} {
      lappend table [format $row_format $clock "flip-flops, top only" $count [format %.1f $low] [format %.1f $own_mean] [format %.1f $high] [format %.1f [expr {$high - $low}]] "" ""]
    }
  }

  # each tile against the top's own flip-flops
  if {$level eq "top" && $clock eq "core_clk"} {
    set offset_limit [dict get $limits CLOCKS_TILE_OFFSET]
    if {![llength $own]} {
      fail "$clock reaches no flip-flop of the top outside the tiles"
      set own_mean ""
    }
    lappend details "" "$clock by tile, offset of the mean from that of the top's own flip-flops, limit $offset_limit ps"
    lappend details [format "%-20s %6s %8s %8s %8s %10s" tile count "min ps" "mean ps" "max ps" "offset ps"]
    foreach tile [lsort -dictionary [dict keys $tiles]] {
      if {![dict exists $by_tile $tile]} {
        lappend details [format "%-20s %6d" $tile 0]
        fail "$clock reaches no flip-flop of $tile"
        continue
      }
      lassign [statistics [dict get $by_tile $tile]] count low tile_mean high
      if {$own_mean eq ""} {
        lappend details [format "%-20s %6d %8.1f %8.1f %8.1f %10s" $tile $count $low $tile_mean $high none]
        continue
      }
      set offset [expr {$tile_mean - $own_mean}]
      lappend details [format "%-20s %6d %8.1f %8.1f %8.1f %10.1f" $tile $count $low $tile_mean $high $offset]
      if {abs($offset) > $offset_limit} {
        fail [format "%s mean arrival of %s is %+.1f ps from the top's own, limit %s ps" $clock $tile $offset $offset_limit]
      }
    }
  }

  # clock gates, for information
  set gate_arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend gate_arrivals [expr {$arrival - $origin}]
    }
  }
  if {[llength $gate_arrivals]} {
    lassign [statistics $gate_arrivals] count low mean high
    lappend table [format $row_format $clock "clock gates, information" $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]] "" ""]
  }
}

# SRAM clock pins
if {$level eq "top"} {
  set srams [get_cells -quiet -hierarchical -filter "is_memory == 1 || is_macro == 1" *]
  if {![llength $srams]} {
    fail "the top holds no SRAM"
  }
  lappend details "" "SRAM clock pins, offset from the mean of the top's own flip-flops on the same clock"
  lappend details [format "%-48s %-10s %10s %10s" pin clock "arrival ps" "offset ps"]
  foreach cell $srams {
    set measured 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      dict for {clock origin} $origins {
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} continue
        set arrival [expr {$arrival - $origin}]
        set offset [expr {[dict exists $own_means $clock] ? [format %.1f [expr {$arrival - [dict get $own_means $clock]}]] : "none"}]
        lappend details [format "%-48s %-10s %10.1f %10s" [get_full_name $pin] $clock $arrival $offset]
        incr measured
      }
    }
    if {!$measured} {
      fail "no clock arrival at the clock pin of [get_full_name $cell]"
    }
  }
}

lappend lines "" "arrival of the rising edge from the clock port, midway between the early and late arrival"
lappend lines {*}$table {*}$details
finish
