# slack and slew of the changed paths, at each corner
set patched [split [string trim [read [open $::env(ECO_DIR)/eco_pins.txt]]] \n]
set nets [split [string trim [read [open $::env(ECO_DIR)/changed_nets.txt]]] \n]
set timing [open $::env(ECO_DIR)/eco_timing.txt w]
set misses 0
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    foreach line $patched {
      lassign $line inst pin net kind
      if {$kind eq "tie"} {
        puts $timing [format "%-5s %-5s %-26s tied to a constant by %s" $corner $check $inst/$pin $net]
        continue
      }
      set through [get_pins -quiet "$inst/$pin"]
      if {![llength $through]} {
        puts $timing "$corner $check $inst/$pin: FAIL no such pin"
        incr misses
        continue
      }
      set paths [find_timing_paths -through $through -path_delay $side -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        puts $timing "$corner $check $inst/$pin: FAIL no timed path"
        incr misses
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set startpoint [get_full_name [get_property $path startpoint]]
      if {$slack < 0} {
        incr misses
      }
      puts $timing [format "%-5s %-5s %-26s slack %7.1f ps  %s -> %s" $corner $check $inst/$pin $slack $startpoint $endpoint]
    }
  }
}

# the worst path through each changed net, which takes in the nets that gained a load
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    foreach name $nets {
      set net [get_nets -quiet $name]
      if {![llength $net]} {
        puts $timing "$corner $check $name: FAIL no such net"
        incr misses
        continue
      }
      set paths [find_timing_paths -through $net -path_delay $side -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        puts $timing [format "%-5s %-5s net %-22s no timed path (a tie or an open output)" $corner $check $name]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr misses
      }
      puts $timing [format "%-5s %-5s net %-22s slack %7.1f ps  %s -> %s" $corner $check $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# slew at every pin of the changed nets, the larger of rise and fall at the corner's late analysis
foreach corner $::env(CORNERS) {
  set worst ""
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::redirect_string_begin
      report_slews -corner $corner $pin
      set text [sta::redirect_string_end]
      foreach {all early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
        if {$worst eq "" || $late > [lindex $worst 0]} {
          set worst [list $late [get_full_name $pin]]
        }
      }
    }
  }
  if {$worst eq ""} {
    puts $timing "$corner slew: FAIL no slew read on the changed nets"
    incr misses
    continue
  }
  puts $timing [format "%-5s slew  largest on a changed net %.1f ps at %s" $corner {*}$worst]
}
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_DIR)/eco_electrical.txt
close $timing
puts [read [open $::env(ECO_DIR)/eco_timing.txt]]
if {$misses} {
  puts "eco_timing: FAIL $misses changed paths miss or cannot be timed"
  exit 1
}
