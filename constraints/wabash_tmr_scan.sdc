# Wabash-TMR top-level scan ports

# Budget the tester's side at a quarter of the period
set scan_budget [expr {$period / 4}]

# Scan enable and chain inputs
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]

# The flow repairs hold from the chain inputs against 15 ps more than
# sign-off asks. The slice's timing view reads hold at its scan pins up to
# 9.8 ps looser than flat timing of the same layouts, which times the
# slice's own cells with their derates and the pin's real slew (runs,
# flat-timing: scan_in[10] into slice 1, +3.9 ps against the view and
# -5.9 ps flat).
if {!$signoff} {
  set_input_delay {*}$outside -min -15 [get_ports {scan_in[*]}]
}

# Chain outputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Skip setup from scan_en in the flow, which times shift paths at the
# functional period for their hold repair. scan_en is static in functional
# operation, and sign-off times its setup and hold in shift mode at 10 ns.
if {!$signoff} {
  set_false_path -setup -from [get_ports scan_en]
}

# Skip setup from the chain inputs in func mode at sign-off. With scan_en
# held at 0 no scan flop loads its SI pin: flat timing proves this in every
# func session from the scan flop's Liberty function and the case analysis on
# each SI pin that a chain input reaches (runs, flat-timing). Shift mode
# times these paths at 10 ns, and hold stays timed in both modes.
if {$signoff && $mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
