set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# tile columns and the spine axis
# A column is one x position shared by a north and a south tile. The axis lies midway between the
# south row's pin edge and the north row's.
set tile_columns {}
set die_middle_y [expr {[um [[$block getDieArea] yMax]] / 2}]
set south_edge 0
set north_edge [um [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_TRUNK_TILE)} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  dict lappend tile_columns [format %.3f $x] $inst
  if {[um [$box yMin]] < $die_middle_y} {
    set south_edge [expr {max($south_edge, [um [$box yMax]])}]
  } else {
    set north_edge [expr {min($north_edge, [um [$box yMin]])}]
  }
}
set columns [lsort -real [dict keys $tile_columns]]
set count [llength $columns]
if {$count < 2 || ($count & ($count - 1))} {
  error "clock trunk: $count tile columns, where the tree over them needs a power of two"
}
set axis [expr {($south_edge + $north_edge) / 2}]
set middle_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]

# port and sinks
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set port_box [$port getBBox]
set port_x [um [$port_box xMax]]
set port_y [expr {([um [$port_box yMin]] + [um [$port_box yMax]]) / 2}]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts [format "clock trunk: %d columns at %.2f to %.2f um, axis at y %.2f um, %d sinks from the port at y %.2f um" \
  $count [lindex $columns 0] [lindex $columns end] $axis [llength $sinks] $port_y]

# one cell of the distribution, centred on x y
set trunk_cells {}
set trunk_nets [list $root_net]
proc add_stage {master_name name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      $iterm connect $output
    }
  }
  lappend ::trunk_cells $inst
  return $output
}

# trunk along the axis to the middle of the columns
# Buffers keep the load on the port small, and no stage drives more than one segment.
set segment $::env(CTS_TRUNK_SEGMENT)
set stages [expr {int(ceil(($middle_x - $port_x) / $segment))}]
set net $root_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$port_x + 1.0 + $stage * ($middle_x - $port_x) / $stages}]
  set y [expr {$stage ? $axis : $port_y}]
  set net [add_stage $::env(CTS_TRUNK_BUFFER) clock_trunk_$stage $x $y $net]
  lappend trunk_nets $net
}

# H-tree over the columns
# Each branch point drives both halves of its columns with a buffer a half, so that every column sees
# the same cells and the same wire lengths. Buffers, whose input is a fifth of an inverter's of the
# same drive, keep the load at the far end of each long wire small. The last buffers drive the columns'
# tap nets, on which the tree builder puts the root of each local tree.
set taps {}
proc branch {net x columns level} {
  set half [expr {[llength $columns] / 2}]
  foreach side {0 1} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set target [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set offset [expr {$side ? 0.6 : -0.6}]
    set name clock_branch_${level}_[format %.0f $target]
    set out [add_stage $::env(CTS_TRUNK_BUFFER) $name [expr {$x + $offset}] $::axis $net]
    if {[llength $part] == 1} {
      dict set ::taps [lsearch -exact -real $::columns $target] $out
    } else {
      lappend ::trunk_nets $out
      branch $out $target $part [expr {$level + 1}]
    }
  }
}
branch $net $middle_x $columns 1

# sinks onto the tap of the nearest column
# The tile clock pins join their column's tap net, so that the local tree balances the tiles' own
# insertion delay against the spine's registers.
set column_sinks [lrepeat $count 0]
set column_gates [lrepeat $count 0]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set best 0
  for {set column 1} {$column < $count} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  $iterm connect [dict get $taps $best]
  lset column_sinks $best [expr {[lindex $column_sinks $best] + 1}]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lset column_gates $best [expr {[lindex $column_gates $best] + 1}]
  }
}
for {set column 0} {$column < $count} {incr column} {
  puts [format "clock trunk: column %d at x %.2f um, %d sinks (%d clock gates) on %s" $column \
    [lindex $columns $column] [lindex $column_sinks $column] [lindex $column_gates $column] \
    [[dict get $taps $column] getName]]
}

# spaced wires on the upper layers, and the cells kept as built
# The wires keep the layers' least width, because the router writes wider ones as taper on every layer.
global_connect
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $::env(CTS_TRUNK_LAYERS) [get_nets [lmap net [lrange $trunk_nets 1 end] {$net getName}]]
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
puts "clock trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets"
