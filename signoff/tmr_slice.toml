include = "signoff/tmr_slice.limits.toml"
design = "designs/tmr_slice.json"

[files]
synth = "build/tmr_slice/1_synth.v"
odb = "build/tmr_slice/11_final.odb"
gds = "build/tmr_slice/tmr_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_slice.sdc", "constraints/tmr_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_slice.sdc", "constraints/tmr_slice_scan.sdc"]

# The gate-watch bench: the design's bench with a model of the kit's gate
# cell that notes each edge a gate passes, so that the idle run holds the
# slices' root gates and the top's edge-unit gates to the times at which the
# specification has them closed. The design's own bench may not look inside
# the design, so only this one sees the gates, and it does not count at a
# release.
[[extra_bench]]
top = "wabash_tmr_tb"
files = ["rtl/tmr_config.v",
         "rtl/tmr_event_ingress.v",
         "rtl/tmr_event_steer.v",
         "rtl/tmr_expiry_buffer.v",
         "rtl/tmr_expiry_egress.v",
         "rtl/tmr_expiry_merge.v",
         "rtl/tmr_spine_station.v",
         "rtl/tmr_ts_broadcast.v",
         "rtl/wabash_tmr.v",
         "tb/tmr_ref_model.sv",
         "tb/wabash_tmr_tb.sv",
         "tb/gate_watch.sv"]
plusargs = ["+test=idle"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains by location after placement"

# Port budgets: the spine station's share of each crossing, as derived in the
# slice's flow notes
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
