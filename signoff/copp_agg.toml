include = "signoff/copp_agg.limits.toml"
design = "designs/copp_agg.json"

[files]
synth = "build/copp_agg/1_synth.v"
odb = "build/copp_agg/7_eco.odb"
gds = "build/copp_agg/7_eco.gds"

# Port budgets: the delay that the top adds outside the aggregate partition in flat timing of run 14,
# plus 25 ps (doc/spec.rst, "Port budgets from flat timing"); the SDCs set the same figures.
[[timing.port]]                   # scan ports in shift
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]                   # scan ports in func, to the top's west pins
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

[[timing.port]]                   # held at 0 in func, so flat timing gives it no figure
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]                   # descriptor FIFO beside the east edge
name = "desc_*"
input_ns = [-0.075, 0.36]
output_ns = [-0.075, 0.36]

[[timing.port]]
name = "fifo_read"
input_ns = [-0.005, 0.195]
output_ns = [-0.005, 0.195]

[[timing.port]]                   # stations
name = "*"
input_ns = [-0.02, 0.445]
output_ns = [-0.065, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/copp_agg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copp_agg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]                         # simulated in the bench, which builds the whole top
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
