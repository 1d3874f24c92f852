# tmr_slice scan ports

# Read after tmr_slice.sdc, which creates the clock. Times in ps.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set period [dict get {func 1176 shift 10000} $mode]
set outside_max [expr {0.60 * $period}]
set outside_min 0

# Scan enable is held at 0 in functional operation. In shift mode it stays
# free, so that sign-off times its paths to the SE pin of every scan flop
# and the test enable of every clock gate at the shift period, setup at SS
# and hold at FF: the turns from shift to capture and back of every pattern.
# The implementation flow sets SCAN_EN_FREE to leave it free in func mode
# too, so that shift paths get hold repair as well as functional ones.
if {$mode eq "func" && ![info exists ::SCAN_EN_FREE] && ![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable
set_input_delay {*}$outside -max $outside_max [get_ports scan_en]
set_input_delay {*}$outside -min $outside_min [get_ports scan_en]

# Chains
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]
