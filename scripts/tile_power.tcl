set start_time [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}] }

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# extraction of the routed tile
# The technology LEF gives the cuts no resistance, so they take the sign-off's values in ohms a cut.
if {[info exists ::env(TILE_POWER_EXTRACT_SPEF)]} {
  foreach lef $::env(TILE_POWER_LEFS) {
    read_lef $lef
  }
  read_db $::env(TILE_POWER_DB)
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TILE_POWER_EXTRACT_SPEF)
  puts "tile_power: $::env(TILE_POWER_EXTRACT_SPEF) written after [elapsed]"
  exit 0
}

set out $::env(TILE_POWER_DIR)
set lines {}
set failures {}
set rows {}
file delete $out/tile_power.txt $out/tile_power.tsv

proc fail {message} {
  lappend ::failures $message
  puts "tile_power: FAIL $message"
}

# summary with the verdict last, and the table only when every measurement was made
proc finish {} {
  set summary [open $::out/tile_power.txt w]
  foreach line $::lines {
    puts $summary $line
  }
  foreach message $::failures {
    puts $summary "tile_power: FAIL $message"
  }
  if {![llength $::failures]} {
    puts $summary "tile_power: PASS"
    set table [open $::out/tile_power.tsv w]
    puts $table [join {run scope total_mw internal_mw switching_mw leakage_mw sequential_mw combinational_mw clock_mw period_ps annotated_pct} \t]
    foreach row $::rows {
      puts $table [join $row \t]
    }
    close $table
  }
  close $summary
  if {[llength $::failures]} {
    exit 1
  }
  puts "tile_power: passed after [elapsed]"
  exit 0
}

# inputs
set libs $::env(TILE_POWER_LIBS)
set netlist $::env(TILE_POWER_NETLIST)
set spef $::env(TILE_POWER_SPEF)
set sdc $::env(TILE_POWER_SDC)
set top_netlist $::env(TILE_POWER_TOP_NETLIST)
# label, activity, key, scope in the bench, and whether the bench is the top's
set runs [list \
  [list own $::env(TILE_POWER_OWN_SAIF) $::env(TILE_POWER_OWN_KEY) $::env(TILE_POWER_OWN_SCOPE) 0] \
  [list top $::env(TILE_POWER_TOP_SAIF) $::env(TILE_POWER_TOP_KEY) $::env(TILE_POWER_TOP_SCOPE) 1]]
set files [concat $libs $netlist $spef $sdc $top_netlist]
foreach run $runs {
  lappend files [lindex $run 1] [lindex $run 2]
}
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} finish

# activity keys
# Each key holds the hash of every file that its workload run read, so an activity simulated on another
# netlist, bench or cell model is refused. The top's must name the tile's netlist too.
proc check_key {key activity required} {
  set changed {}
  set named {}
  set count 0
  foreach line [split [read_text $key] \n] {
    if {![regexp {^([0-9a-f]{64})  (.+)$} $line -> hash file]} continue
    incr count
    lappend named $file
    if {![file readable $file] || [lindex [exec sha256sum $file] 0] ne $hash} {
      lappend changed $file
    }
  }
  foreach file $required {
    if {$file ni $named} {
      fail "$key does not name $file, so $activity was not simulated on it"
    }
  }
  if {[llength $changed]} {
    fail "$activity was simulated on another [lindex $changed 0] ([llength $changed] of the $count files in $key differ); remove it and make it again"
  }
}
foreach run $runs {
  lassign $run label activity key scope is_top
  check_key $key $activity [expr {$is_top ? [list $top_netlist $netlist] : [list $netlist]}]
}
if {[llength $failures]} finish

# tile copies in the top's netlist
set copies {}
foreach {- name} [regexp -all -inline -line {^\s*orbg_tile\s+(\S+)\s*\(} [read_text $top_netlist]] {
  lappend copies [string map {\\ {}} $name]
}
if {![llength $copies]} {
  fail "$top_netlist holds no orbg_tile"
  finish
}
set copies [lsort -dictionary $copies]

# net activity under each scope, in one pass
# A scope is the path of instance names from the bench down, without the SAIF's escapes, so
# gen_tile\[3\]\.u_tile becomes gen_tile[3].u_tile.
proc read_activity {file scopes} {
  set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
  set stream [open $file]
  set nested {}
  set current ""
  set activity {}
  foreach scope $scopes {
    dict set activity $scope {}
  }
  set duration ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> count unit] && [dict exists $units $unit]} {
      set tick [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> ticks]} {
      set duration $ticks
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+\d+\)\s+\(TC\s+(\d+)\)} $line -> name low high toggles]} {
      if {$current ne ""} {
        dict set activity $current [string map {\\ {}} $name] \
          [list $toggles [expr {$low + $high ? double($high) / ($low + $high) : 0.0}]]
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
      set path [join $path /]
      set current [expr {[lindex $nested end 0] eq "NET" && [dict exists $activity $path] ? $path : ""}]
    }
  }
  close $stream
  if {![info exists tick] || $duration eq "" || !$duration} {
    return {}
  }
  return [list [expr {$duration * $tick}] $activity]
}

# tile netlist at the typical corner
# No LEF is read, so fill, decap and tap cells link as empty boxes. The sign-off gives them no power
# either. Any other cell without a Liberty view is a failure.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design orbg_tile]} {
  fail "orbg_tile does not link"
  finish
}
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
  if {[llength [get_lib_cells -quiet */$reference]]} continue
  set empty 0
  foreach pattern $::env(TILE_POWER_EMPTY_CELLS) {
    if {[string match $pattern $reference]} { set empty 1 }
  }
  if {!$empty} {
    fail "$reference has no Liberty view"
  }
}
if {[llength $failures]} finish

# parasitics
# They are read before the SDC, so that its port loads reach every net's reduced model.
set messages ""
if {[catch {with_output_to_variable messages { read_spef $spef }} error]} {
  fail "$spef: $error"
  finish
} elseif {[regexp -line {^\[(WARNING|ERROR) [^\n]*} $messages first]} {
  fail "$spef: $first"
  finish
}

# mode func constraints
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet core_clk]
if {![llength $clock]} {
  fail "$sdc gives no core_clk"
  finish
}
set scale [sta::unit_scale time]
set period_ps [expr {[get_property $clock period] * $scale / 1e-12}]

lappend lines "orbg_tile, power at the typical corner in mode func, core_clk at [format %.1f $period_ps] ps"
lappend lines "netlist $netlist"
lappend lines "parasitics $spef"
lappend lines "libraries: [llength $libs] files, [file tail [lindex $libs 0]] first"
lappend lines "constraints $sdc"
puts "tile_power: design read after [elapsed]"

# pins and input ports of each net
set net_pins {}
set all_pins [get_pins -hierarchical *]
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $port] && [get_property $port direction] ne "input"} {
    set port {}
  }
  dict set net_pins [string map {\\ {}} [get_full_name $net]] [list $pins $port]
}

# one measurement
# Every pin of a net takes the net's transitions and time high. A net that a scope lacks would keep the
# activity of the scope before, so every scope must annotate the same number of pins, and at least 95%.
proc measure {label scope seconds nets} {
  global net_pins all_pins scale period_ps
  set annotated 0
  foreach {name entry} $net_pins {
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] toggles duty
    lassign $entry pins port
    set density [expr {$toggles / $seconds * $scale}]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
    }
    if {[llength $port]} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  set share [expr {[llength $all_pins] ? 100.0 * $annotated / [llength $all_pins] : 0.0}]
  if {$share < 95.0} {
    fail [format "%s: the workload gives the activity of %.1f%% of the pins, under 95%%" $scope $share]
    return
  }
  # The workload must run core_clk at the SDC's period within 1%, as the sign-off requires.
  if {![dict exists $nets core_clk] || ![lindex [dict get $nets core_clk] 0]} {
    fail "$scope: core_clk does not toggle"
    return
  }
  set run_period [expr {2.0 * $seconds / [lindex [dict get $nets core_clk] 0] / 1e-12}]
  if {abs($run_period - $period_ps) > 0.01 * $period_ps} {
    fail [format "%s: the workload runs core_clk at %.1f ps, the SDC at %.1f ps" $scope $run_period $period_ps]
    return
  }
  with_output_to_variable report { report_power -digits 6 }
  set figures {}
  foreach group {Sequential Combinational Clock Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "$scope: report_power gave no $group row"
      return
    }
    dict set figures $group [lmap watts [list $total $internal $switching $leakage] { expr {$watts * 1e3} }]
  }
  lassign [dict get $figures Total] total internal switching leakage
  lappend ::rows [list $label $scope {*}[lmap value [list $total $internal $switching $leakage \
    [lindex [dict get $figures Sequential] 0] [lindex [dict get $figures Combinational] 0] \
    [lindex [dict get $figures Clock] 0]] { format %.6f $value }] [format %.1f $run_period] [format %.1f $share]]
  lappend ::lines [format "%-4s %-34s %8.4f %8.4f %8.4f %8.4f  %5.1f%%" $label $scope $total $internal $switching $leakage $share]
  return $annotated
}

lappend lines "power in mW, and the share of the pins that the workload annotates"
lappend lines [format "%-4s %-34s %8s %8s %8s %8s  %s" run scope total internal switch leakage annotated]
set shares {}
foreach run $runs {
  lassign $run label activity key scope is_top
  set scopes [expr {$is_top ? [lmap copy $copies { string cat $scope / $copy }] : [list $scope]}]
  lassign [read_activity $activity $scopes] seconds activities
  if {$seconds eq ""} {
    fail "$activity gives no time scale or duration"
    continue
  }
  puts "tile_power: $activity read after [elapsed]"
  foreach scope $scopes {
    set nets [dict get $activities $scope]
    if {![dict size $nets]} {
      fail "$activity gives no net activity under $scope"
      continue
    }
    set annotated [measure $label $scope $seconds $nets]
    if {$annotated ne ""} {
      dict set shares $annotated 1
    }
    puts "tile_power: $scope measured after [elapsed]"
  }
}
if {[dict size $shares] > 1} {
  fail "the scopes annotate different numbers of pins: [lsort -integer [dict keys $shares]]"
}
lappend lines "copies in $top_netlist: [llength $copies]"
finish
