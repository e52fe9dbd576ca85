set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "orbg_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 678 [get_ports core_clk]
  create_clock -name fabric_clk -period 2034 [get_ports fabric_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# test controls
if {$mode eq "func"} {
  # scan_en is held low in functional mode, so the clock gates follow their enables and the flops load D
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held low in functional mode, so the reset synchronizers drive the internal resets
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en is held high in shift mode, so every clock gate is open and the flops load SI
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is held high in shift mode, so every internal reset stays released while the chains shift
  set_case_analysis 1 [get_ports test_mode]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# stream interfaces on fabric_clk
if {$mode eq "func"} {
  set stream 900
} else {
  set stream 3000
}
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$fabric -max $stream $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max $stream $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# scan ports
# The chains stitched at the top end on the highest scan port bits, the fabric chain last, so that bit
# is timed on fabric_clk and every other bit on core_clk.
if {$mode eq "func"} {
  set scan 100
} else {
  set scan 3000
}
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set fabric_chain [expr {[llength $scan_inputs] - 1}]
set fabric_scan_inputs [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_outputs [get_ports "scan_out\[$fabric_chain\]"]
set core_scan_inputs [delete_from_list $scan_inputs $fabric_scan_inputs]
set core_scan_outputs [delete_from_list $scan_outputs $fabric_scan_outputs]
set_input_delay {*}$core -max $scan $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $scan $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $scan $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

if {$mode eq "func"} {
  # In functional mode scan_en holds every flop on D, so the scan inputs carry no data. Their paths run
  # from the west edge to tiles across the die and get three cycles, and shift mode times them in full.
  set_multicycle_path 3 -setup -from $scan_inputs
  # the hold check stays on the launching edge of the three-cycle setup
  set_multicycle_path 2 -hold -from $scan_inputs
  # The scan outputs only show the last flop of each chain in functional mode, and their paths reach
  # the east edge from anywhere on the die, so they get three cycles too.
  set_multicycle_path 3 -setup -to $scan_outputs
  # the hold check stays on the launching edge of the three-cycle setup
  set_multicycle_path 2 -hold -to $scan_outputs
}

# resets
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
# Both resets are asserted asynchronously and reach only the clear pins of the reset synchronizers,
# whose release is resynchronized. The assertion is timed on through the synchronizers' clear-to-output
# arcs, which STA leaves out by default, to every register that it reaches: one core period bounds each
# such path, setup included. In the fabric domain that register is the second flop of each synchronizer,
# so either reset takes effect there at the first edge after its assertion, or at the second when the
# assertion falls within 678 ps of the first, and the registers that it clears follow at the next edge.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 678 -from $reset_ports
# In the core domain nothing depends on the edge at which an assertion arrives, and the paths through the
# slot synchronizers' clears run the length of the spine into the tiles, so they get two core periods.
proc reset_sync_outputs {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set name [get_full_name $cell]
    if {[string match *_reset_sync.*_q* $name] || [string match *_reset_copy.*_q* $name]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found $pin
      }
    }
  }
  return $found
}
set_max_delay -ignore_clock_latency 1356 -from $reset_ports -through [reset_sync_outputs core_clk]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from $reset_ports

# clock domain crossings
proc first_stage_inputs {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {[string match *_sync.first_q*/D $name] || [string match *_copy.first_q*/D $name]} {
      lappend found $pin
    }
  }
  return $found
}
set core_first_stages [first_stage_inputs core_clk]
set fabric_first_stages [first_stage_inputs fabric_clk]
set ingress_entries [get_cells -hierarchical *u_ingress.u_fifo.g_entry*word_q*]
set egress_entries [get_cells -hierarchical *u_egress.u_fifo.storage*]

# Gray pointers and the reset copy from fabric_clk enter the D pin of a synchronizer's first flop. One
# core period keeps the bits of a pointer within one sample of each other.
set_max_delay -ignore_clock_latency 678 -from [get_clocks fabric_clk] -to $core_first_stages
# hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to $core_first_stages
# Gray pointers and the reset copy from core_clk enter the D pin of a synchronizer's first flop, with
# the same bound of one core period.
set_max_delay -ignore_clock_latency 678 -from [get_clocks core_clk] -to $fabric_first_stages
# hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $fabric_first_stages

# An ingress FIFO entry is read in the core domain only after its write pointer has passed the
# synchronizer, two core cycles after the write, so one core period bounds the read.
set_max_delay -ignore_clock_latency 678 -from $ingress_entries -to [get_clocks core_clk]
# the entry is stable when it is read, so hold does not apply
set_false_path -hold -from $ingress_entries -to [get_clocks core_clk]
# An egress FIFO entry is read in the fabric domain only after its write pointer has passed the
# synchronizer, so one core period bounds the read.
set_max_delay -ignore_clock_latency 678 -from $egress_entries -to [get_clocks fabric_clk]
# the entry is stable when it is read, so hold does not apply
set_false_path -hold -from $egress_entries -to [get_clocks fabric_clk]
