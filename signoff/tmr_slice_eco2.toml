include = "signoff/tmr_slice.limits.toml"
design = "designs/tmr_slice_eco2.json"

# The probe ECO (E2) on top of the zero-echo ECO, built from the copy of
# the sources with both patches that make eco2-src writes
[files]
synth = "build/tmr_slice_eco2/1_synth.v"
odb = "build/tmr_slice_eco2/final.odb"
gds = "build/tmr_slice_eco2/tmr_slice.gds"

# A metal-only change on the E1 slice: its spare gates are rewired, and
# every cell, filler and tap stays as it is
[frozen]
start = "build/tmr_slice_eco/final.odb"
keep = ["base_layers", "outline", "pins"]

# The ECO's own targets: no cell added, removed, resized or moved, and
# only the nets of the new cone rewired. The cone maps onto 9 spare gates,
# which give 26 changed nets: their 9 outputs, the 9 tie nets that they
# leave, the 7 register outputs and named nets that they read, and the old
# input net of update/w_data[5], which loses its load.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

[[mode]]
name = "func"
sdc = ["constraints/tmr_slice.sdc", "constraints/tmr_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_slice.sdc", "constraints/tmr_slice_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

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
