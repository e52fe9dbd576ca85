set level $::env(IR_LEVEL)
set out $::env(IR_DIR)
set volts $::env(IR_VOLTS)
set activity $::env(IR_ACTIVITY_FILE)
set key $::env(IR_ACTIVITY_KEY)
set netlist $::env(IR_NETLIST)
set nets {VDD VSS}
set lines {}
set failures {}
file delete $out/$level.txt

proc fail {message} {
  lappend ::failures $message
  puts "ir_split: FAIL $message"
}

# summary with the verdict last
proc finish {} {
  set summary [open $::out/$::level.txt w]
  foreach line $::lines {
    puts $summary $line
  }
  foreach message $::failures {
    puts $summary "ir_split: FAIL $message"
  }
  if {![llength $::failures]} {
    puts $summary "ir_split: PASS"
  }
  close $summary
  if {[llength $::failures]} {
    exit 1
  }
  puts "ir_split: $::level passed"
  exit 0
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# inputs
set lefs $::env(IR_LEFS)
set libs $::env(IR_LIBS)
set db $::env(IR_DB)
set sdc $::env(IR_SDC)
set limits $::env(IR_LIMITS)
set inputs [concat $lefs $libs $db $sdc $limits $activity $key $netlist]
if {$level eq "orbg_top"} {
  set sources $::env(IR_SOURCES)
  set tile_result $::env(IR_TILE_RESULT)
  lappend inputs $sources $tile_result
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  finish
}

# activity key
# The key holds the hash of every file that the workload run read, so an activity simulated on another
# netlist, bench or cell model is refused here, whatever the files' dates told make.
set changed {}
set named 0
set count 0
foreach line [split [read_text $key] \n] {
  if {![regexp {^([0-9a-f]{64})  (.+)$} $line -> hash file]} continue
  incr count
  if {$file eq $netlist} {
    set named 1
  }
  if {![file readable $file] || [lindex [exec sha256sum $file] 0] ne $hash} {
    lappend changed $file
  }
}
if {!$named} {
  fail "$key does not name $netlist, so $activity was not simulated on it"
  finish
}
if {[llength $changed]} {
  fail "$activity was simulated on another [lindex $changed 0] ([llength $changed] of the $count files in $key differ); remove it and run make ir-split again"
  finish
}

# limits
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_text $limits] -> limit]} {
  fail "$limits gives no ir_drop_pct"
  finish
}
if {$level eq "orbg_top"} {
  set tile_text [read_text $tile_result]
  if {![regexp -line {^power_mw\s+([0-9.]+)$} $tile_text -> tile_mw]} {
    fail "$tile_result gives no power_mw"
    finish
  }
  foreach net $nets {
    if {![regexp -line "^$net\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s" $tile_text -> millivolts tile_limit]} {
      fail "$tile_result gives no drop on $net"
      finish
    }
    dict set tile_drop $net [expr {100.0 * $millivolts * 1e-3 / $volts}]
  }
  set total_limit [expr {$tile_limit + $limit}]
  if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}\s*$} [read_text $limits] -> budgets]} {
    fail "$limits gives no macro_mw"
    finish
  }
}

# layout and cells at the typical corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$level.spef
read_spef $out/$level.spef

# cell power
# The workload run's SAIF gives each net of the design its transitions and its time high, and every pin
# on the net takes them, as the sign-off command annotates its own activity. Nets inside the blocks below
# the design are left out.
proc read_activity {file scope} {
  set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
  set stream [open $file]
  set nested {}
  set inside 0
  set activity {}
  set duration ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> count unit] && [dict exists $units $unit]} {
      set tick [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> ticks]} {
      set duration $ticks
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+\d+\)\s+\(TC\s+(\d+)\)} $line -> name low high toggles]} {
      if {$inside} {
        dict set activity [string map {\\ {}} $name] [list $toggles [expr {$low + $high ? double($high) / ($low + $high) : 0.0}]]
      }
    } else {
      foreach {- word name} [regexp -all -inline {\((\w*)\s*([^\s()]*)} $line] {
        lappend nested [list $word [string map {\\ {}} $name]]
      }
      foreach - [regexp -all -inline {\)} $line] {
        set nested [lrange $nested 0 end-1]
      }
      set path {}
      foreach entry $nested {
        if {[lindex $entry 0] eq "INSTANCE"} {
          lappend path [lindex $entry 1]
        }
      }
      set inside [expr {[join $path /] eq $scope && [lindex $nested end 0] eq "NET"}]
    }
  }
  close $stream
  if {![info exists tick] || $duration eq "" || !$duration} {
    return {}
  }
  return [list [expr {$duration * $tick}] $activity]
}

lassign [read_activity $activity $::env(IR_ACTIVITY_SCOPE)] seconds net_activity
if {![dict size $net_activity]} {
  fail "$activity gives no net activity under $::env(IR_ACTIVITY_SCOPE)"
  finish
}

# The SAIF counts transitions over the whole run, and the timer takes them a time unit.
set scale [sta::unit_scale time]
set annotated 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $net_activity $name]} continue
  lassign [dict get $net_activity $name] toggles duty
  set density [expr {$toggles / $seconds * $scale}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
set pins [get_pins -hierarchical *]
set share [expr {[llength $pins] ? 100.0 * $annotated / [llength $pins] : 0.0}]
if {$share < 95.0} {
  fail [format "the workload gives the activity of %.1f%% of the pins, under 95%%" $share]
  finish
}
with_output_to_variable report { report_power -digits 6 }
puts $report
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_power] ||
    ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> design_power]} {
  fail "report_power gave no total"
  finish
}
set cells_power [expr {$design_power - $macro_power}]
set total_power $cells_power
lappend lines "$level, static IR drop at the typical corner, [format %.2f $volts] V nominal"
lappend lines "activity from $activity"
lappend lines [format "pins with activity %d of %d (%.1f%%)" $annotated [llength $pins] $share]

# macro power
# Liberty gives the hardened tile no power, and the SRAM's own figure is not the one budgeted, so
# set_pdnsim_inst_power gives each instance its budget for the drop analysis alone.
set macros {}
if {$level eq "orbg_top"} {
  dict set macros orbg_tile [expr {$tile_mw * 1e-3}]
  foreach {master milliwatts} [string map {= " " , " "} $budgets] {
    dict set macros $master [expr {$milliwatts * 1e-3}]
  }
}
set parts [list [format "cells %.2f" [expr {$cells_power * 1e3}]]]
set tiles {}
dict for {master watts} $macros {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {![llength $instances]} {
    fail "$db holds no $master"
  }
  foreach instance $instances {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts
    if {$master eq "orbg_tile"} {
      lappend tiles [string map {\\ {}} [get_full_name $instance]]
    }
  }
  set total_power [expr {$total_power + [llength $instances] * $watts}]
  lappend parts [format "%d %s at %.2f" [llength $instances] $master [expr {$watts * 1e3}]]
}
lappend lines [format "power_mw %.2f" [expr {$total_power * 1e3}]]
if {[llength $macros]} {
  lappend lines "power by part, mW: [join $parts {, }]"
}

# The platform gives M8 and M9 no resistance, which stops OpenROAD's drop analysis, so they take the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# bump points of the sign-off configuration
proc bump_points {file} {
  set points {}
  set net ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} continue
    if {[regexp {^\]} $line]} {
      set net ""
    }
    if {$net eq ""} continue
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line] {
      dict lappend points $net [list $layer $x $y]
    }
  }
  return $points
}

# Each point becomes a source as wide as the strap of its net that it lies on.
proc write_sources {net points file} {
  set units [$::block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stream [open $file w]
  set placed 0
  set missed {}
  foreach point $points {
    lassign $point layer x y
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set width 0
    foreach strap $straps {
      lassign $strap on left low right high
      if {$on eq $layer && $left <= $px && $px <= $right && $low <= $py && $py <= $high} {
        set width [expr {min($right - $left, $high - $low) / double($units)}]
        break
      }
    }
    if {!$width} {
      lappend missed "$layer ($x, $y)"
      continue
    }
    puts $stream [format "%.3f, %.3f, %.3f, %s" $x $y $width [expr {$net eq "VDD" ? $::volts : 0}]]
    incr placed
  }
  close $stream
  if {[llength $missed]} {
    fail "[llength $missed] of [llength $points] $net sources lie on no strap of $net, first [lindex $missed 0]"
  }
  return $placed
}

set analysis_options {}
if {$level eq "orbg_top"} {
  set points [bump_points $sources]
  foreach net $nets {
    if {![dict exists $points $net]} {
      fail "$sources gives no sources.$net"
      continue
    }
    set file $out/$level.$net.vsrc
    set placed [write_sources $net [dict get $points $net] $file]
    dict set analysis_options $net [list -vsrc $file]
    lappend lines "$net sources: $placed points of $sources"
  }
} else {
  # With no source file the tile is held at its M6 supply pins, as the top's M7 straps feed it.
  foreach net $nets {
    dict set analysis_options $net {}
  }
}
if {[llength $failures]} {
  finish
}

# drop of each rail
# For a block the voltage file gives the worst node of its pins, so each tile's row is the drop at
# its supply pins.
proc measure {net} {
  set csv $::out/$::level.$net.csv
  file delete $csv
  set options [dict get $::analysis_options $net]
  set report ""
  if {[catch {with_output_to_variable report {
      analyze_power_grid -net $net {*}$options -voltage_file $csv }} error]} {
    fail "analyze_power_grid on $net: $error [string range $report 0 300]"
    return {}
  }
  puts $report
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $report message]} {
    fail "analyze_power_grid on $net: $message"
    return {}
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report -> reported] ||
      ![regexp -line {^Total power\s*:\s*(\S+) W} $report -> watts] || ![file readable $csv]} {
    fail "analyze_power_grid on $net gave no worst drop, power or voltage file"
    return {}
  }
  # The report rounds the power to three places.
  if {abs($watts - $::total_power) > 0.01 * $::total_power} {
    fail [format "%s was solved at %.2f mW, not at the %.2f mW set" $net [expr {$watts * 1e3}] [expr {$::total_power * 1e3}]]
  }
  set pins {}
  set worst {-1 {}}
  foreach row [lrange [split [read_text $csv] \n] 1 end] {
    lassign [split $row ,] instance - - x y voltage
    if {$voltage eq ""} continue
    set pin_drop [expr {$net eq "VDD" ? $::volts - $voltage : $voltage}]
    set instance [string map {\\ {}} $instance]
    dict set pins $instance $pin_drop
    if {$pin_drop > [lindex $worst 0]} {
      set worst [list $pin_drop "$instance ($x, $y)"]
    }
  }
  if {![dict size $pins]} {
    fail "$csv holds no pin voltages"
    return {}
  }

  # The worst node of the grid is always a pin, so the voltage file gives it to the microvolt.
  lassign $worst drop place
  if {abs($drop - $reported) > 0.01 * $reported} {
    fail [format "%s worst pin drop %.2f mV is not the grid's %.2f mV" $net [expr {$drop * 1e3}] [expr {$reported * 1e3}]]
  }
  return [dict create drop $drop pins $pins worst $place]
}

lappend lines [format "%-4s %8s %8s %9s  %s" net drop_mv drop_pct limit_pct "worst pin"]
set results {}
foreach net $nets {
  set result [measure $net]
  if {![dict size $result]} continue
  dict set results $net $result
  set drop [dict get $result drop]
  set percent [expr {100.0 * $drop / $volts}]
  lappend lines [format "%-4s %8.2f %8.2f %9.1f  %s" $net [expr {$drop * 1e3}] $percent $limit [dict get $result worst]]
  if {$percent > $limit} {
    fail [format "%s drop %.2f%% is over %.1f%%" $net $percent $limit]
  }
}

# top drop at each tile's pins, with the tile's own
if {$level eq "orbg_top" && [dict size $results] == [llength $nets]} {
  lappend lines ""
  lappend lines "tile drop in percent: the top's at the pins, the tile's own worst, and their sum against [format %.1f $total_limit]%"
  lappend lines [format "%-22s %7s %7s %7s %7s %7s %7s" instance VDD_top tile sum VSS_top tile sum]
  foreach tile [lsort -dictionary $tiles] {
    set row [format "%-22s" $tile]
    foreach net $nets {
      set pins [dict get $results $net pins]
      if {![dict exists $pins $tile]} {
        fail "$tile has no $net voltage"
        append row [format " %7s %7s %7s" - - -]
        continue
      }
      set top_percent [expr {100.0 * [dict get $pins $tile] / $volts}]
      set sum [expr {$top_percent + [dict get $tile_drop $net]}]
      append row [format " %7.2f %7.2f %7.2f" $top_percent [dict get $tile_drop $net] $sum]
      if {$sum > $total_limit} {
        fail [format "%s %s drop %.2f%% with the tile's is over %.1f%%" $tile $net $sum $total_limit]
      }
    }
    lappend lines $row
  }
}

finish
