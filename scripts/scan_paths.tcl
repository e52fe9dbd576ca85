set start_time [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}] }

if {![info exists ::env(SCAN_PATHS_DIR)]} {
  puts "scan_paths: FAIL SCAN_PATHS_DIR is not set"
  exit 1
}
set out $::env(SCAN_PATHS_DIR)
set report_file $out/scan_paths.txt
set lines {}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "scan_paths: FAIL $message"
}
proc finish {} {
  set report [open $::report_file w]
  foreach line $::lines {
    puts $report $line
  }
  puts $report ""
  foreach message $::failures {
    puts $report "scan_paths: FAIL $message"
  }
  if {![llength $::failures]} {
    puts $report "scan_paths: PASS"
  }
  close $report
  if {[llength $::failures]} {
    puts "scan_paths: FAILED: [llength $::failures] problems, see $::report_file"
    exit 1
  }
  puts "scan_paths: PASS in [elapsed]"
  exit 0
}

# inputs
foreach name {SCAN_PATHS_LIBS SCAN_PATHS_SDC SCAN_PATHS_EMPTY_CELLS TILE_NETLIST TOP_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} finish
set libs $::env(SCAN_PATHS_LIBS)
set sdc $::env(SCAN_PATHS_SDC)
set tile_netlist $::env(TILE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
foreach file [concat $libs $sdc $tile_netlist $top_netlist] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} finish
lappend lines "orbg_top, func mode, flat with every orbg_tile as its routed netlist, linked from Liberty"
set library_folder [file dirname [lindex $libs 0]]
lappend lines "libraries: [llength $libs] files from $library_folder"
foreach lib $libs {
  if {[file dirname $lib] ne $library_folder} {
    lappend lines "library: $lib"
  }
}
foreach file [list $top_netlist $tile_netlist $sdc] {
  lappend lines "input: $file"
}

# netlists, linked from Liberty
foreach lib $libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design orbg_top]} {
  fail "orbg_top does not link"
  finish
}
set tiles [get_cells -filter "ref_name == orbg_tile" *]
if {![llength $tiles]} {
  fail "the top holds no orbg_tile"
  finish
}
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
  if {$reference eq "orbg_tile" || [llength [get_lib_cells -quiet */$reference]]} continue
  set empty 0
  foreach pattern $::env(SCAN_PATHS_EMPTY_CELLS) {
    if {[string match $pattern $reference]} { set empty 1 }
  }
  if {!$empty} {
    fail "$reference has no Liberty view"
  }
}
puts "scan_paths: linked [llength $tiles] tiles after [elapsed]"

# functional mode
# The tree is marked as built, as in the flat timing run, so that the port budgets count from the mean
# arrival. The SE values below are OpenSTA's own propagation of the case analysis
# (sta::pin_sim_logic_value).
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  fail "$sdc: $error"
  finish
}
foreach name {scan_en test_mode} {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "the top has no port $name"
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  lappend lines "$name: $value in func mode"
  if {$value ne "0"} {
    fail "$name is $value in func mode, not 0"
  }
}
if {[llength $failures]} finish
puts "scan_paths: constraints read after [elapsed]"

# liberty cell groups
# OpenSTA keeps no text of a cell's ff group, so the group is read from the cell's own Liberty file.
set liberty_texts {}
proc liberty_cell_text {cell} {
  set name [$cell name]
  if {[dict exists $::liberty_texts $name]} {
    return [dict get $::liberty_texts $name]
  }
  set file [$cell filename]
  set channel [open $file rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set data [zlib gunzip $data]
  }
  set text ""
  set pattern [string map [list NAME $name] {\mcell\s*\(\s*"?NAME"?\s*\)\s*\{}]
  if {[regexp -indices $pattern $data match]} {
    set text [liberty_group $data [lindex $match 1]]
  }
  dict set ::liberty_texts $name $text
  return $text
}

# body of the group whose opening brace is at index start
proc liberty_group {data start} {
  set depth 0
  set index $start
  while {[regexp -indices -start $index {[{}]} $data brace]} {
    set index [lindex $brace 0]
    if {[string index $data $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {!$depth} {
        return [string range $data [expr {$start + 1}] [expr {$index - 1}]]
      }
    }
    incr index
  }
  return ""
}

# Liberty expression as a Tcl expression over the array v, and its variables
proc liberty_expression {text} {
  set expression ""
  set names {}
  set previous operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $text] {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*|[01])$} $token]} {
      if {$previous eq "operand"} { append expression " && " }
      if {$token in {0 1}} {
        append expression $token
      } else {
        append expression "\$v($token)"
        if {$token ni $names} { lappend names $token }
      }
      set previous operand
    } elseif {$token in {( !}} {
      if {$previous eq "operand"} { append expression " && " }
      append expression $token
      set previous operator
    } elseif {$token eq ")"} {
      append expression $token
      set previous operand
    } elseif {$token in {* &}} {
      append expression " && "
      set previous operator
    } elseif {$token in {+ |}} {
      append expression " || "
      set previous operator
    } else {
      error "unsupported token '$token' in \"$text\""
    }
  }
  list $expression $names
}

proc evaluate {expression values} {
  array set v $values
  expr {!![expr $expression]}
}

# every assignment of the names, as name value lists
proc assignments {names} {
  set result {{}}
  foreach name $names {
    set grown {}
    foreach partial $result {
      lappend grown [concat $partial [list $name 0]] [concat $partial [list $name 1]]
    }
    set result $grown
  }
  return $result
}

# kind of a library cell, and for a flip-flop its pin roles
set cell_kinds {}
proc cell_kind {cell} {
  set name [$cell name]
  if {[dict exists $::cell_kinds $name]} {
    return [dict get $::cell_kinds $name]
  }
  set kind [dict create kind unknown reason "" scan 0 scan_reason ""]
  if {[$cell is_buffer]} {
    dict set kind kind buffer
  } elseif {[$cell is_inverter]} {
    dict set kind kind inverter
  } else {
    set text [liberty_cell_text $cell]
    set outputs {}
    set internal 0
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      switch [get_property $port direction] {
        output { dict set outputs [$port name] [$port function] }
        internal { set internal 1 }
      }
    }
    $iterator finish
    if {$text eq ""} {
      dict set kind reason "no cell group in [$cell filename]"
    } elseif {[regexp {clock_gating_integrated_cell} $text]} {
      dict set kind kind "clock gate"
    } elseif {[regexp {\mmemory\s*\(} $text]} {
      dict set kind kind SRAM
    } elseif {[regexp {\m(latch|latch_bank|ff_bank|statetable)\s*\(} $text -> group]} {
      dict set kind reason "holds a $group group"
    } elseif {[regexp -indices {\mff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{} $text match state]} {
      dict set kind kind flop
      dict set kind state [string range $text {*}$state]
      flop_function kind [liberty_group $text [lindex $match 1]]
    } elseif {!$internal && [dict size $outputs] && "" ni [dict values $outputs]} {
      dict set kind kind combinational
    } else {
      dict set kind reason "no function on an output"
    }
  }
  dict set ::cell_kinds $name $kind
  return $kind
}

# A flip-flop is a scan flip-flop when its next_state, with one input (the scan enable) at 0, follows
# exactly one other input (the data pin) for every value of the rest, and with the enable at 1 follows
# a third input (the scan data pin) with the same polarity. The pins are named by the function alone.
proc flop_function {kind_name body} {
  upvar $kind_name kind
  set attributes {}
  foreach {- attribute value} [regexp -all -inline {(\w+)\s*:\s*"([^"]*)"} $body] {
    dict set attributes $attribute $value
  }
  dict set kind roles {}
  if {![dict exists $attributes next_state] || ![dict exists $attributes clocked_on]} {
    dict set kind reason "ff group without next_state or clocked_on"
    return
  }
  set next_state [dict get $attributes next_state]
  dict set kind next_state $next_state
  if {[catch {
    lassign [liberty_expression $next_state] expression names
    foreach attribute {clocked_on clear preset} role {clock reset set} {
      if {[dict exists $attributes $attribute]} {
        foreach pin [lindex [liberty_expression [dict get $attributes $attribute]] 1] {
          dict set kind roles $pin $role
        }
      }
    }
  } error]} {
    dict set kind reason $error
    return
  }
  set found {}
  foreach enable $names {
    foreach scan_data $names {
      foreach data $names {
        if {[llength [lsort -unique [list $enable $scan_data $data]]] < 3} continue
        set rest [lsearch -all -inline -not -exact $names $enable]
        set polarity ""
        foreach values [assignments $rest] {
          set loaded [evaluate $expression [concat $values [list $enable 0]]]
          set shifted [evaluate $expression [concat $values [list $enable 1]]]
          set data_value [dict get $values $data]
          set scan_value [dict get $values $scan_data]
          set match [expr {$loaded == $data_value ? "same" : "inverted"}]
          if {$polarity eq ""} { set polarity $match }
          if {$match ne $polarity
              || ($polarity eq "same" && $shifted != $scan_value)
              || ($polarity eq "inverted" && $shifted == $scan_value)} {
            set polarity none
            break
          }
        }
        if {$polarity ni {"" none}} {
          lappend found [list $enable $scan_data $data $polarity]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    dict set kind scan_reason "next_state \"$next_state\" has [llength $found] readings as a scan mux"
    return
  }
  lassign [lindex $found 0] enable scan_data data polarity
  dict set kind scan 1
  dict set kind enable $enable
  dict set kind scan_data $scan_data
  dict set kind data $data
  dict set kind polarity $polarity
  dict set kind roles $enable "scan enable"
  dict set kind roles $scan_data "scan data"
  dict set kind roles $data data
}

proc pin_role {kind pin_name} {
  if {[dict exists $kind roles $pin_name]} {
    return [dict get $kind roles $pin_name]
  }
  return $pin_name
}

# leaf pins and ports on the flat net of a pin
proc net_pins {pin direction} {
  set found {}
  # a top-level port has its net on its term
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical]} continue
    if {($direction eq "load" && [$other is_load]) || ($direction eq "driver" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc instance_pins {instance direction} {
  set found {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {($direction eq "load" && [$pin is_load]) || ($direction eq "driver" && [$pin is_driver])} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc port_pin {name} {
  sta::get_port_pin [get_ports $name]
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc sorted_ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -command {apply {{a b} { expr {[port_index $a] - [port_index $b]} }}} $names
}

set scan_inputs [sorted_ports {scan_in[*]}]
set scan_outputs [sorted_ports {scan_out[*]}]
if {![llength $scan_inputs] || ![llength $scan_outputs]} {
  fail "[llength $scan_inputs] scan_in and [llength $scan_outputs] scan_out ports"
  finish
}
if {[llength $scan_inputs] != [llength $scan_outputs]} {
  fail "[llength $scan_inputs] scan_in ports against [llength $scan_outputs] scan_out ports"
}

# scan inputs, through every gate and into the tiles
set scan_types {}
set endpoints {}
set input_rows {}
foreach name $scan_inputs {
  set queue [list [port_pin $name]]
  set visited {}
  set gates [dict create buffer 0 inverter 0 combinational 0]
  set port_endpoints {}
  while {[llength $queue]} {
    set driver [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach load [net_pins $driver load] {
      if {[dict exists $visited $load]} continue
      dict set visited $load 1
      set load_name [get_full_name $load]
      if {[$load is_top_level_port]} {
        fail "$name reaches the output port $load_name"
        continue
      }
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL" || $cell eq ""} {
        fail "$name reaches $load_name, whose cell has no Liberty view"
        continue
      }
      set kind [cell_kind $cell]
      set pin_name [$load port_name]
      switch [dict get $kind kind] {
        buffer - inverter - combinational {
          dict incr gates [dict get $kind kind]
          foreach output [instance_pins $instance driver] {
            lappend queue $output
          }
        }
        flop {
          set role [pin_role $kind $pin_name]
          if {![dict get $kind scan]} {
            fail "$name reaches $load_name, and [$cell name] is not a scan flip-flop: [dict get $kind reason][dict get $kind scan_reason]"
            continue
          }
          if {$role ne "scan data"} {
            fail "$name reaches the $role pin $load_name ([$cell name])"
            continue
          }
          dict set scan_types [$cell name] 1
          set enable [$instance find_pin [dict get $kind enable]]
          set value [expr {$enable eq "NULL" ? "unconnected" : [sta::pin_sim_logic_value $enable]}]
          lappend port_endpoints [list $load_name $value $load]
          if {$value ne "0"} {
            fail "$name reaches $load_name, whose scan enable [dict get $kind enable] is $value in func mode"
          }
        }
        "clock gate" {
          fail "$name reaches the clock gate pin $load_name ([$cell name])"
        }
        SRAM {
          fail "$name reaches the SRAM pin $load_name"
        }
        default {
          fail "$name reaches $load_name, which cannot be classified: [$cell name] [dict get $kind reason]"
        }
      }
    }
  }
  if {![llength $port_endpoints]} {
    fail "$name reaches no scan data pin"
  }
  dict set endpoints $name $port_endpoints
  foreach endpoint $port_endpoints {
    lappend input_rows [format "%-12s %7d %9d %5d  %-58s %s" $name {*}[dict values $gates] {*}[lrange $endpoint 0 1]]
  }
}
puts "scan_paths: scan inputs walked after [elapsed]"

# scan outputs, back through buffers and inverters only
set last_flops {}
set output_rows {}
foreach name $scan_outputs {
  set pin [port_pin $name]
  set buffers 0
  set inverters 0
  set source ""
  while {1} {
    set drivers [net_pins $pin driver]
    if {[llength $drivers] != 1} {
      fail "$name: [get_full_name $pin] has [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    if {[$driver is_top_level_port]} {
      fail "$name is driven from the input port $driver_name"
      break
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
      fail "$name is driven by $driver_name, whose cell has no Liberty view"
      break
    }
    set kind [cell_kind $cell]
    switch [dict get $kind kind] {
      buffer - inverter {
        incr [expr {[dict get $kind kind] eq "buffer" ? "buffers" : "inverters"}]
        set pin [lindex [instance_pins $instance load] 0]
        if {$pin eq ""} {
          fail "$name: the input of [get_full_name $instance] is unconnected"
          break
        }
      }
      flop {
        if {![dict get $kind scan]} {
          fail "$name is driven by $driver_name, and [$cell name] is not a scan flip-flop: [dict get $kind reason][dict get $kind scan_reason]"
          break
        }
        dict set scan_types [$cell name] 1
        set source [get_full_name $instance]
        break
      }
      combinational {
        set inputs [llength [instance_pins $instance load]]
        fail "$name is driven through [get_full_name $instance] ([$cell name]), a gate with $inputs inputs"
        break
      }
      default {
        fail "$name is driven by $driver_name ([$cell name], [dict get $kind kind] [dict get $kind reason])"
        break
      }
    }
  }
  dict set last_flops $name $source
  lappend output_rows [list $name $buffers $inverters $source]
}
puts "scan_paths: scan outputs walked after [elapsed]"

# chains
# Each chain is followed from its scan input through the scan data pins, where a flip-flop's output
# reaches the next one through buffers and inverters, so that the flip-flop found at each scan output
# is shown to be the last of the chain that starts on the same port index.
proc chain_successors {instance} {
  set queue [instance_pins $instance driver]
  set visited {}
  set found {}
  while {[llength $queue]} {
    set driver [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach load [net_pins $driver load] {
      if {[dict exists $visited $load]} continue
      dict set visited $load 1
      if {[$load is_top_level_port]} {
        if {[string match {scan_out\[*\]} [get_full_name $load]]} {
          lappend found $load
        }
        continue
      }
      set cell [[$load instance] liberty_cell]
      if {$cell eq "NULL" || $cell eq ""} continue
      set kind [cell_kind $cell]
      switch [dict get $kind kind] {
        buffer - inverter {
          foreach output [instance_pins [$load instance] driver] {
            lappend queue $output
          }
        }
        flop {
          if {[pin_role $kind [$load port_name]] eq "scan data"} {
            lappend found $load
          }
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
foreach name $scan_inputs {
  set starts [dict get $endpoints $name]
  if {[llength $starts] != 1} {
    dict set chain_lengths $name ""
    if {[llength $starts]} {
      fail "$name starts [llength $starts] chains"
    }
    continue
  }
  set instance [[lindex $starts 0 2] instance]
  set seen {}
  set length 0
  set end ""
  while {1} {
    set instance_name [get_full_name $instance]
    if {[dict exists $seen $instance_name]} {
      fail "the chain from $name returns to $instance_name"
      break
    }
    dict set seen $instance_name 1
    incr length
    set cell [$instance liberty_cell]
    if {![dict get [cell_kind $cell] scan]} {
      fail "the chain from $name holds $instance_name, and [$cell name] is not a scan flip-flop"
      break
    }
    dict set scan_types [$cell name] 1
    set successors [chain_successors $instance]
    if {[llength $successors] != 1} {
      set names {}
      foreach successor $successors {
        lappend names [get_full_name $successor]
      }
      fail [string trimright "the chain from $name forks or stops at its flip-flop $length, $instance_name: [llength $successors] successors [join [lrange $names 0 3] {, }]"]
      break
    }
    set successor [lindex $successors 0]
    if {[$successor is_top_level_port]} {
      set end [get_full_name $successor]
      break
    }
    set instance [$successor instance]
  }
  dict set chain_lengths $name $length
  if {$end eq ""} continue
  set output "scan_out\[[port_index $name]\]"
  if {$end ne $output} {
    fail "the chain from $name ends on $end, not $output"
  } elseif {[dict exists $last_flops $output] && [dict get $last_flops $output] ne $instance_name} {
    fail "the chain from $name ends at $instance_name, but $output is driven by [dict get $last_flops $output]"
  }
}
puts "scan_paths: chains followed after [elapsed]"

# scan cell functions
lappend lines "" "scan cell types, from the ff group of each cell's Liberty file"
lappend lines [format "%-22s %-44s %-6s %-6s %-6s %s" cell next_state enable "at 0" "at 1" file]
foreach name [lsort [dict keys $scan_types]] {
  set kind [dict get $cell_kinds $name]
  set cell [lindex [get_lib_cells */$name] 0]
  set sign [expr {[dict get $kind polarity] eq "inverted" ? "!" : ""}]
  lappend lines [format "%-22s %-44s %-6s %-6s %-6s %s" $name "[dict get $kind state] = [dict get $kind next_state]" \
    [dict get $kind enable] $sign[dict get $kind data] $sign[dict get $kind scan_data] [file tail [$cell filename]]]
}
if {![dict size $scan_types]} {
  fail "no scan cell type was checked"
}

lappend lines "" "scan inputs: every input pin in the combinational fanout, and the scan enable of each scan data pin"
lappend lines [format "%-12s %7s %9s %5s  %-58s %s" port buffers inverters other "scan data pin" enable]
lappend lines {*}$input_rows

lappend lines "" "scan outputs: the flip-flop behind buffers and inverters only, and the chain it ends"
lappend lines [format "%-12s %7s %9s %6s  %s" port buffers inverters chain "last flip-flop"]
foreach row $output_rows {
  lassign $row name buffers inverters source
  set input "scan_in\[[port_index $name]\]"
  set length [expr {[dict exists $chain_lengths $input] ? [dict get $chain_lengths $input] : ""}]
  lappend lines [format "%-12s %7d %9d %6s  %s" $name $buffers $inverters $length $source]
}

set tile_names {}
foreach tile $tiles {
  dict set tile_names [get_full_name $tile] 1
}
set endpoint_count 0
set tile_endpoints 0
set held_endpoints 0
dict for {name port_endpoints} $endpoints {
  incr endpoint_count [llength $port_endpoints]
  foreach endpoint $port_endpoints {
    lassign $endpoint pin_name value
    if {[dict exists $tile_names [lindex [split $pin_name /] 0]]} { incr tile_endpoints }
    if {$value eq "0"} { incr held_endpoints }
  }
}
set chained 0
foreach length [dict values $chain_lengths] {
  if {$length ne ""} { incr chained $length }
}
lappend lines "" "counts"
lappend lines "scan_in ports: [llength $scan_inputs]"
lappend lines "scan_out ports: [llength $scan_outputs]"
lappend lines "scan data endpoints: $endpoint_count, $tile_endpoints of them in tiles, $held_endpoints with the scan enable at 0"
lappend lines "scan cell types checked: [dict size $scan_types] ([join [lsort [dict keys $scan_types]] {, }])"
lappend lines "flip-flops on the chains followed: $chained"
finish
