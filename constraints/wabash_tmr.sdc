# Wabash-TMR top-level constraints

# Select the mode
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "wabash_tmr.sdc: unknown mode $mode"
}

# Clock clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en at 0 in func mode at sign-off. In shift mode it stays free,
# so that sign-off times its paths to the SE pin of every scan flop, the
# test enable of every clock gate and the slices' scan_en pins at the shift
# period, setup at SS and hold at FF. The flow leaves it free in both modes,
# so that the shift paths get hold repair at the functional period as well.
if {$signoff && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event streams
set_input_delay {*}$outside -max 530 [get_ports {evt0_valid evt0_data[*] evt1_valid evt1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {evt0_valid evt0_data[*] evt1_valid evt1_data[*]}]
set_output_delay {*}$outside -max 530 [get_ports {evt0_ready evt1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {evt0_ready evt1_ready}]

# Timestamp
set_input_delay {*}$outside -max 470 [get_ports {ts_value[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ts_value[*]}]

# Expiry streams
set_output_delay {*}$outside -max 590 [get_ports {exp0_valid exp0_data[*] exp1_valid exp1_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {exp0_valid exp0_data[*] exp1_valid exp1_data[*]}]
set_input_delay {*}$outside -max 590 [get_ports {exp0_ready exp1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {exp0_ready exp1_ready}]

# Reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
