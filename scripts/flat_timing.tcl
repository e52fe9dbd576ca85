set start_time [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}] }

# extraction of one level, where sign-off left no parasitics for this layout
if {[info exists ::env(EXTRACT_DEF)]} {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  # The technology LEF gives the vias no resistance, so they take the values of the platform's setRC.tcl
  # in ohms a cut.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  puts "flat: $::env(EXTRACT_SPEF) written after [elapsed]"
  exit 0
}

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
set modes {func shift}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
}

# inputs
set libs $::env(FLAT_LIBS)
set tile_netlist $::env(TILE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set tile_spef $::env(TILE_SPEF)
set top_spef $::env(TOP_SPEF)
set sdc $::env(FLAT_SDC)
foreach file [concat $libs $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file readable $file]} {
    puts "flat: FAIL cannot read $file"
    exit 1
  }
}

# netlists, linked from Liberty
# No LEF is read, so the tile links as its netlist and keeps its boundary pins, which read_spef -path
# needs. Fill and tap cells then become empty boxes, and any other cell without a view is a failure.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design orbg_top]} {
  puts "flat: FAIL orbg_top does not link"
  exit 1
}
set tile_instances [get_cells -filter "ref_name == orbg_tile" *]
if {![llength $tile_instances]} {
  puts "flat: FAIL the top holds no orbg_tile"
  exit 1
}
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
foreach reference [dict keys $references] {
  if {$reference eq "orbg_tile" || [llength [get_lib_cells -quiet */$reference]]} continue
  set empty 0
  foreach pattern $::env(FLAT_EMPTY_CELLS) {
    if {[string match $pattern $reference]} { set empty 1 }
  }
  if {!$empty} {
    fail "$reference has no Liberty view"
  }
}
puts "flat: linked [llength $tile_instances] tiles after [elapsed]"

# one scene a mode
# Scenes must exist before the parasitics are read, or the later ones are timed without them.
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libs
}

# parasitics, the tile's once for each copy
proc read_parasitics {file args} {
  set messages ""
  if {[catch {with_output_to_variable messages { read_spef {*}$args $file }} error]} {
    fail "$file [lindex $args end]: $error [string range $messages 0 200]"
  } elseif {[regexp -line {^\[(WARNING|ERROR) [^\n]*} $messages first]} {
    fail "$file [lindex $args end]: $first"
  }
}
read_parasitics $top_spef
foreach tile $tile_instances {
  read_parasitics $tile_spef -path [get_full_name $tile]
}
puts "flat: parasitics read after [elapsed]"

# unannotated nets
# A driver whose net has no load (the unused carry outputs of the adders) has no wire to extract, so
# only loaded nets count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
  set unannotated 0
  set partial 0
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "unannotated driver $name is not a pin"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    puts "flat: unannotated loaded net [get_full_name $net] from $name"
    incr loaded
  }
}
if {$loaded || $partial} {
  fail "$loaded loaded nets without parasitics, $partial in part"
}
puts "flat: $unannotated drivers without parasitics, $loaded of them loaded, $partial in part"

# constraints of each mode
# The SDC takes port budgets from the mean clock arrival, which flat counts the tiles' registers in.
set ::clock_tree_built 1
foreach mode $modes {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} {
    fail "$mode has no clocks"
  }
}
puts "flat: constraints read after [elapsed]"

# slack by mode
set summary [open $out/flat_$corner.txt w]
puts $summary [format "%-6s %-5s %10s %10s %10s %10s" mode corner "setup ps" "tns ps" "hold ps" "tns ps"]
foreach mode $modes {
  set setup [worst_slack -max -scene $mode]
  set hold [worst_slack -min -scene $mode]
  set setup_tns [total_negative_slack -max -scene $mode]
  set hold_tns [total_negative_slack -min -scene $mode]
  puts $summary [format "%-6s %-5s %10.1f %10.1f %10.1f %10.1f" $mode $corner $setup $setup_tns $hold $hold_tns]
  if {$setup < 0 || $hold < 0} {
    fail [format "%s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  }
  report_checks -scenes $mode -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $out/flat_${corner}_${mode}.rpt
  report_checks -scenes $mode -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 >> $out/flat_${corner}_${mode}.rpt
}

# endpoints near zero hold slack, for the study of the flow's hold margin
if {[info exists ::env(FLAT_HOLD_WINDOW)]} {
  set table [open $out/flat_${corner}_hold.tsv w]
  puts $table "mode\tendpoint\tslack_ps"
  foreach mode $modes {
    foreach path [find_timing_paths -scenes $mode -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $::env(FLAT_HOLD_WINDOW) -sort_by_slack] {
      set pin [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
      puts $table [format "%s\t%s\t%.2f" $mode $pin [sta::time_sta_ui [$path slack]]]
    }
  }
  close $table
}

# slack by capturing clock
# Recovery checks and the max-delay crossings are in groups of their own (asynchronous, path delay),
# so a clock's worst slack can be above its mode's. An unknown group name gives the worst path of every
# group, so the capturing clock of the path is checked as well.
set clocks {core_clk fabric_clk}
puts $summary ""
puts $summary [format "%-10s %-6s %-5s %10s %10s" clock mode corner "setup ps" "hold ps"]
foreach mode $modes {
  foreach clock $clocks {
    set row {}
    foreach {check delay} {setup max hold min} {
      if {[catch {find_timing_paths -path_group $clock -scenes $mode -path_delay $delay -group_path_count 1 -sort_by_slack} ends]} {
        fail "$clock in $mode: $ends"
        set ends {}
      }
      if {![llength $ends]} {
        lappend row none
        fail "$clock in $mode has no timed $check path"
        continue
      }
      set worst [lindex $ends 0]
      set capture [get_property $worst endpoint_clock]
      set capture [expr {$capture eq "" ? "no clock" : [get_name $capture]}]
      if {$capture ne $clock} {
        lappend row none
        fail "$clock in $mode: the worst $check path of its group is captured by $capture"
        continue
      }
      set slack [sta::time_sta_ui [$worst slack]]
      lappend row [format %.1f $slack]
      if {$slack < 0} {
        fail [format "%s in %s at %s: %s %.1f ps" $clock $mode $corner $check $slack]
      }
    }
    puts $summary [format "%-10s %-6s %-5s %10s %10s" $clock $mode $corner {*}$row]
  }
}

# paths across the tile boundary, and named paths
set tile_inputs [get_pins -of_objects $tile_instances -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_instances -filter "direction == output"]
set generator_registers {u_generator.gen_valid* u_generator.gen_enable* u_generator.gen_rank* u_generator.gen_syndrome*}
set paths [list \
  "into tile" {} $tile_inputs {} \
  "out of tile" {} $tile_outputs {} \
  "register-file read" [get_cells -hierarchical *_select_q*] {} [get_cells -hierarchical column_q*] \
  "early stop" [get_cells u_collector.hit_q*] {} [get_cells $generator_registers]]

puts $summary ""
puts $summary [format "%-20s %-6s %-5s %10s  %s" path mode check "slack ps" "startpoint -> endpoint"]
foreach {label from through to} $paths {
  set selection {}
  if {[llength $from]} { lappend selection -from $from }
  if {[llength $through]} { lappend selection -through $through }
  if {[llength $to]} { lappend selection -to $to }
  foreach mode $modes {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths {*}$selection -scenes $mode -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $summary [format "%-20s %-6s %-5s %10s  %s" $label $mode $check none "no timed path"]
        fail "$label in $mode has no timed $check path"
        continue
      }
      set worst [lindex $ends 0]
      set slack [sta::time_sta_ui [$worst slack]]
      set startpoint [get_full_name [$worst startpoint]]
      set endpoint [get_full_name [[$worst path] pin]]
      puts $summary [format "%-20s %-6s %-5s %10.1f  %s -> %s" $label $mode $check $slack $startpoint $endpoint]
      report_checks {*}$selection -scenes $mode -path_delay $delay -group_path_count 1 -digits 1 >> $out/flat_${corner}_${mode}.rpt
    }
  }
}
close $summary
puts "flat: reports written after [elapsed]"

if {[llength $failures]} {
  puts "flat: $corner corner FAILED: [llength $failures] problems"
  exit 1
}
puts "flat: $corner corner passed in [elapsed]"
