source flow/corners.tcl
set ::clock_tree_built 1
set out $::env(HOLD_DIR)
file mkdir $out

# extracted timing, as the final stage reads it
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# endpoints near the hold margin, fast corner
# Only endpoints within HOLD_WINDOW of zero matter to the margin, and listing them keeps the session short.
set paths [find_timing_paths -corner fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_WINDOW) -sort_by_slack]
set table [open $out/flow_fast.tsv w]
puts $table "endpoint\tslack_ps\tskew_ps\thold_time_ps"
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  puts $table [format "%s\t%.2f\t%.2f\t%.2f" [string map {\\ {}} $pin] [sta::time_sta_ui [$path slack]] \
    [sta::time_sta_ui [$path clk_skew]] [sta::time_sta_ui [$path margin]]]
}
close $table
puts "hold_study: [llength $paths] endpoints within $::env(HOLD_WINDOW) ps in the flow's timing"

# hold cells and the pins at the end of their chains
# A chain is a run of hold cells, each driving the next; its head is driven by anything else.
set block [ord::get_db_block]
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[chain_ends [$output getNet]]
        }
      }
    } else {
      lappend ends [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list [$bterm getName] port {}]
  }
  return $ends
}

set cells [open $out/hold_cells.tsv w]
puts $cells "head\tendpoint\tcell\tpin\tchain_cells"
set total 0
set heads 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match hold* [$driver getName]]} continue
  incr heads

  # cells of the chain, counted from its head
  set count 0
  set net $input
  set seen {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    incr count
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [string match hold* [[$load getInst] getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach end [chain_ends [$output getNet]] {
      lassign $end name master pin
      puts $cells [string map {\\ {}} "[$inst getName]\t$name/$pin\t$master\t$pin\t$count"]
    }
  }
}
close $cells
puts "hold_study: $total hold cells in $heads chains"
