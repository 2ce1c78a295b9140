include = "signoff/copp_slice.limits.toml"
design = "designs/copp_slice.json"

[files]
synth = "build/copp_slice/1_synth.v"
odb = "build/copp_slice/7_eco.odb"
gds = "build/copp_slice/7_eco.gds"

[[timing.port]]                   # header, straight from the top's pins
name = "hdr*"
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.45]

[[timing.port]]                   # scan ports in shift
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]                   # stations: the top keeps 706 ps of each hop
name = "*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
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
