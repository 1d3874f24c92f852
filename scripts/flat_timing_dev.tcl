# Development inputs for flat timing

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(FLAT_DEV_DIR)

# Read the kit's cells at one corner, then the top's database
suppress_message STA 1212
foreach vt {L R SL} {
  foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_FF_nldm] $file]
  }
}
read_db $::env(FLAT_DEV_ODB)

# Write the netlist
write_verilog $out_dir/wabash_tmr.v
puts "flat-dev: wrote $out_dir/wabash_tmr.v from $::env(FLAT_DEV_ODB)"

# Estimate the wires from the placement. These parasitics stand in for an
# extraction only until the top is routed.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/wabash_tmr.spef
puts "flat-dev: wrote $out_dir/wabash_tmr.spef"
