set block [ord::get_db_block]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc index_of {bterm} {
  regexp {\[(\d+)\]$} [$bterm getName] -> index
  return $index
}

# free scan ports
# Scan inputs that the netlist leaves unread and scan outputs that it ties low belong to the chains
# stitched here. The others are already wired to the tiles.
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*} $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs $bterm
    }
  } elseif {[string match {scan_out\[*} $name]} {
    set driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend free_outputs $bterm
    }
  }
}
set free_inputs [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $free_inputs]
set free_outputs [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $free_outputs]

# scan flops by clock, in a serpentine order of bands
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

# flop that a synchronizer first stage feeds, through at most a few gates (an inverter or a reset gate)
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {[string match SDFH* $cell] || [string match DFF* $cell]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$load getName] $load
          }
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $found] != 1} {
    error "stitch: [$inst getName] feeds [dict size $found] flops"
  }
  return [dict values $found]
}

# synchronizer first stages go right before their second stage, so that no chain ends on one
set first_stage $::env(SCAN_SYNC_FIRST)
proc chain_order {entries first_stage} {
  set order {}
  set held {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {$first_stage ne "" && [regexp $first_stage [$inst getName]]} {
      dict set held [[second_stage $inst] getName] $inst
    } else {
      lappend order $inst
    }
  }
  set result {}
  foreach inst $order {
    if {[dict exists $held [$inst getName]]} {
      lappend result [dict get $held [$inst getName]]
      dict unset held [$inst getName]
    }
    lappend result $inst
  }
  if {[dict size $held]} {
    error "stitch: [dict size $held] synchronizer first stages without a second stage on their clock"
  }
  return $result
}

# stitching
set chain 0
set report {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  if {![dict exists $flops $clock]} {
    error "stitch: no scan flops on $clock"
  }
  set order [chain_order [dict get $flops $clock] $first_stage]
  set total [llength $order]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    while {$first_stage ne "" && $end < $total && [regexp $first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    if {$chain >= [llength $free_inputs] || $chain >= [llength $free_outputs]} {
      error "stitch: more chains than free scan ports"
    }
    set input [lindex $free_inputs $chain]
    set output [lindex $free_outputs $chain]

    set previous [port_net $input]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set ties {}
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {[llength $ties] == [llength [$old getITerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    lappend report [format "%-14s %-14s %-10s %5d" [$input getName] [$output getName] $clock [llength $members]]
    incr chain
  }
}
if {$chain != [llength $free_inputs] || $chain != [llength $free_outputs]} {
  error "stitch: $chain chains for [llength $free_inputs] free scan inputs and [llength $free_outputs] outputs"
}
puts "stitch: $chain chains"
puts [join $report \n]
