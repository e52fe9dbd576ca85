set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "orbg_tile.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "func"} {
  create_clock -name core_clk -period 678 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode eq "func"} {
  # scan_en is held low in functional mode, so the clock gates follow their enables and the flops load D
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high in shift mode, so every clock gate is open and the flops load SI
  set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# spine interface
# The spine slot registers drive the load bus to the north and south tile of a column at once, so the
# load pins get a larger share of the period than the pattern pins, which have a register per tile.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]
set load_inputs [get_ports {ld_valid ld_group[*] ld_column[*]}]
set pattern_inputs [get_ports {core_rst_n pt_valid pt_enable[*] pt_rank[*] pt_syndrome[*]}]
set_input_delay {*}$spine -max 400 $load_inputs
set_input_delay {*}$spine -min 25 $load_inputs
set_input_delay {*}$spine -max 250 $pattern_inputs
set_input_delay {*}$spine -min 25 $pattern_inputs
set_output_delay {*}$spine -max 450 [get_ports hit]
set_output_delay {*}$spine -min 0 [get_ports hit]

# scan ports
if {$mode eq "func"} {
  set_input_delay {*}$spine -max 250 [get_ports {scan_in[*]}]
  set_output_delay {*}$spine -max 450 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$spine -max 3400 [get_ports {scan_in[*]}]
  set_output_delay {*}$spine -max 3400 [get_ports {scan_out[*]}]
}
set_input_delay {*}$spine -min 25 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
