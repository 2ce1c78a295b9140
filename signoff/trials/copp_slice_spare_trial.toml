# Spare cell trial on a scratch copy of the routed slice (make spare-trial), judged against that copy
include = "signoff/copp_slice.limits.toml"
design = "designs/copp_slice.json"

[vars]
result = "spare_trial"

[files]
synth = "build/trial/1_synth.v"
odb = "build/trial/$result.odb"
gds = "build/trial/$result.gds"

[frozen]
start = "build/trial/start.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change may move wires and nothing else, so every cell and filler stays as placed"

# Ports, modes, macros and scan as in signoff/copp_slice.toml, for the timing and deck groups
# Port budgets: the delay that the top adds outside the slice in flat timing of run 14, plus 25 ps
# (doc/spec.rst, "Port budgets from flat timing"); the SDCs set the same figures.
[[timing.port]]                   # header, straight from the top's pins through its port and hold buffers
name = "hdr*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.455]

[[timing.port]]                   # scan ports in shift
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]                   # scan ports in func, to the top's pins beside the slice
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.655]
output_ns = [0.0, 0.655]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]                   # held at 0 in func, so flat timing gives it no figure
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]                   # stations
name = "*"
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/copp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copp_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[macro]]                         # simulated in the bench, which builds the whole top
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
