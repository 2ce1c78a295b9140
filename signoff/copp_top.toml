include = ["signoff/copp_top.limits.toml", "signoff/copp_top.bumps.toml"]
design = "design.json"

# The slice's routed views; until they exist, a run may name the placement estimates with
# -D slice_views=build/copp_top/estimate -D slice_lef=build/copp_slice/copp_slice.lef
[vars]
slice_views = "build/copp_slice/views"
slice_lef = "build/copp_slice/views/copp_slice.lef"

# The top's IR drop counts each partition instance at the power of the partition's own sign-off
# run (build/signoff/LEVEL), which is sign-off's default for a hardened block.

[files]
synth = "build/copp_top/1_synth.v"
odb = "build/copp_top/7_eco.odb"
gds = "build/copp_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/copp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copp_top_shift.sdc"]

# Hardened partitions
[[macro]]
name = "copp_slice"
lef = "$slice_lef"
gds = "build/copp_slice/7_eco.gds"
lib = { slow = "$slice_views/copp_slice_slow.lib", typical = "$slice_views/copp_slice_typical.lib", fast = "$slice_views/copp_slice_fast.lib" }

[[macro]]
name = "copp_agg"
lef = "build/copp_agg/views/copp_agg.lef"
gds = "build/copp_agg/7_eco.gds"
lib = { slow = "build/copp_agg/views/copp_agg_slow.lib", typical = "build/copp_agg/views/copp_agg_typical.lib", fast = "build/copp_agg/views/copp_agg_fast.lib" }

# Memories, here and inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "mgmt_rst_n"]
reason = "both resets are asynchronous at their pins and pass a two-flop synchronizer on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "core_ack_reg"]
reason = "the four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_addr*", "request_wdata*", "core_rdata*"]
reason = "register address, data and read data are held stable while the request or acknowledge that qualifies them crosses"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[19]", "scan_in[20]", "scan_out[19]", "scan_out[20]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and its chains 19 and 20 stitched after placement; the partitions' chains 0 to 18 are in the RTL"
