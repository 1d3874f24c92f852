# Wabash-TMR top power grid

source flow/wabash_tmr/setup.tcl
read_db $top_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps in the spine and the borders. The M5
# straps stand 5.4 um apart: at 10.8 um, the spine's cells near its edges
# hung on up to 8 um of rail, and a clock buffer there dropped 1.8% of VSS
# at sign-off.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Supply grid over the whole die, slices included. Every other pair of M7
# straps lies under the M9 straps and carries the stacked vias down to M6,
# so that no M8 strap of the other net stands in their way. The pairs
# between them give the spine a second pair, which halves the current that
# each spine M7 strap and M6 run carries.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.256 -pitch 10.8 -offset 8.628 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.1 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.1 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach each slice's M6 supply pins from the M7 straps
define_pdn_grid -macro -cells tmr_slice -name slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
write_stage pdn
