source flow/load.tcl
estimate_parasitics -placement

# named paths: label, start cells or pins, end cells or pins
set paths {
  orbg_tile {
    {register-file read} {get_cells *_select_q*} {get_cells column_q*}
    {syndrome check} {get_cells {column_q* syndrome_q2* pt_valid_q2*}} {get_cells hit*}
    {pattern pins} {get_ports {pt_rank* pt_enable* pt_valid pt_syndrome*}} {get_cells {*_select_q* syndrome_q* pt_valid_q*}}
    {hit pin} {get_cells hit*} {get_ports hit}
  }
  orbg_top {
    {generator to spine} {get_cells {u_generator.gen_valid* u_generator.gen_enable* u_generator.gen_rank* u_generator.gen_syndrome*}} {get_cells {gen_slot[*].u_slot.pt_*}}
    {spine to tile} {get_cells {gen_slot[*].u_slot.pt_*}} {get_pins {gen_tile[*].u_tile/pt_*}}
    {load bus to tile} {get_cells {gen_slot[*].u_slot.ld_*}} {get_pins {gen_tile[*].u_tile/ld_*}}
    {tile to spine return} {get_pins {gen_tile[*].u_tile/hit}} {get_cells {gen_slot[*].u_slot.hit*}}
    {spine return to collector} {get_cells {gen_slot[*].u_slot.hit*}} {get_cells u_collector.hit_q*}
    {early stop} {get_cells u_collector.hit_q*} {get_cells {u_generator.gen_valid* u_generator.gen_enable* u_generator.gen_rank* u_generator.gen_syndrome*}}
  }
}

set report [open $::env(STAGE_DIR)/paths.txt w]
puts $report [format "%-28s %10s  %s" path "slack ps" "startpoint -> endpoint"]
set missing 0
foreach {label from to} [dict get $paths $::env(DESIGN)] {
  set from_objects [eval $from]
  set to_objects [eval $to]
  set ends {}
  if {[llength $from_objects] && [llength $to_objects]} {
    set ends [find_timing_paths -from $from_objects -to $to_objects -path_delay max -group_path_count 1]
  }
  if {![llength $ends]} {
    puts $report [format "%-28s %10s  %s" $label "none" "no timed path"]
    incr missing
    continue
  }
  set worst [lindex $ends 0]
  set start [get_full_name [$worst startpoint]]
  set end [get_full_name [[$worst path] pin]]
  puts $report [format "%-28s %10.1f  %s -> %s" $label [sta::time_sta_ui [$worst slack]] $start $end]
}
close $report

if {$missing} {
  puts "paths: $missing named paths have no timed path"
  exit 1
}
