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
