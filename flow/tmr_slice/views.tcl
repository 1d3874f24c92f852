# Slice views for the top: the parasitics, the abstract, the netlist and the
# scalar timing model of one corner (flow/tmr_slice/views.sh runs it a corner
# a session, then writes the views over input slew that the top reads)

set corner $::env(VIEW_CORNER)
set build_dir $::env(SLICE_BUILD)
set view_dir $build_dir/views
set scalar_dir $view_dir/scalar
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $view_dir $scalar_dir

# Read the kit's cells and the SRAM at this corner alone. With several
# corners loaded, every view gets the slow clock-to-output.
foreach vt {L R SL} {
  set flavour ${vt}VT_${corner}_nldm
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $build_dir/11_final.odb

# Constrain the clock alone. A driving cell on clk would be counted into every
# arc of the model and hide hold at the top.
set sdc $view_dir/tmr_slice_views.sdc
set handle [open $sdc w]
puts $handle "create_clock -name clk -period 1176 \[get_ports clk\]"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
read_sdc $sdc

# Extract the parasitics once, in the first session, and read them in every one
set spef $view_dir/tmr_slice.spef
if {$corner eq "SS"} {
  puts "Extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
}
read_spef $spef

# Write the scalar timing model, at zero input slew and without derates,
# which make model-error compares with the views over input slew. The
# clock's source latency is the top's, so only the slice's own insertion
# delay goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tmr_slice_$corner -cell_name tmr_slice $scalar_dir/tmr_slice_$corner.lib
puts "Wrote $scalar_dir/tmr_slice_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tmr_slice.lef
  puts "Wrote $view_dir/tmr_slice.lef"
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $fillers $view_dir/tmr_slice.v
  puts "Wrote $view_dir/tmr_slice.v"
}
