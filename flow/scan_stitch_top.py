# Scan chains of the top's own flops, chain 19 on clk and chain 20 on mgmt_clk, stitched by location
import os
import sys

import odb
from scan_chains import centre, clock_root, distance, driver_of, link_net
from session import open_design

build = "build/copp_top"
chains = {"clk": 19, "mgmt_clk": 20}

tech, design = open_design(os.environ.get("INPUT", f"{build}/4_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_limit = int(design.evalTclString("set scan_chain_max"))

# Flops by clock
flops = {name: [] for name in chains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"scan_stitch: {inst.getName()} is stitched already")
    root = clock_root(inst)
    if root not in flops:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {root}, neither clk nor mgmt_clk")
    flops[root].append(inst)

report = []
for clock, index in chains.items():
    members = flops[clock]
    if len(members) > chain_limit:
        sys.exit(f"scan_stitch: {len(members)} flops on {clock}, over the limit of {chain_limit} a chain")

    # Chain end
    # The RTL ties scan_out through a buffer, whose input the last flop takes over.
    out_buffer = driver_of(block.findBTerm(f"scan_out[{index}]").getNet()).getInst()
    out_input = out_buffer.findITerm("A")
    tie = driver_of(out_input.getNet())
    if tie is None or not tie.getInst().getMaster().getName().startswith("TIELO"):
        sys.exit(f"scan_stitch: scan_out[{index}] does not come from a tie")
    port_point = centre(block.findBTerm(f"scan_in[{index}]").getBBox())

    # Order
    # The chain ends on the flop nearest its scan_out pin, so that the output port path is short in func.
    # A synchronizer's first stage may go metastable, so it never ends a chain. The rest follow by
    # nearest neighbour from the scan_in pin, so that each link is short.
    remaining = {inst.getName(): (inst, centre(inst.getBBox())) for inst in members}
    out_point = centre(block.findBTerm(f"scan_out[{index}]").getBBox())
    last = min((name for name in remaining if "first_stage" not in name),
               key=lambda key: distance(out_point, remaining[key][1]))
    final = remaining.pop(last)[0]
    order = []
    point = port_point
    while remaining:
        name = min(remaining, key=lambda key: distance(point, remaining[key][1]))
        inst, point = remaining.pop(name)
        order.append(inst)
    order.append(final)

    # Stitch
    order[0].findITerm("SI").connect(block.findBTerm(f"scan_in[{index}]").getNet())
    wire = distance(port_point, centre(order[0].getBBox()))
    for previous, current in zip(order, order[1:]):
        current.findITerm("SI").connect(link_net(block, previous))
        wire += distance(centre(previous.getBBox()), centre(current.getBBox()))
    last_net = link_net(block, order[-1])
    tie_net = out_input.getNet()
    out_input.disconnect()
    out_input.connect(last_net)
    wire += distance(centre(order[-1].getBBox()), centre(out_buffer.getBBox()))
    report.append(f"chain {index} {clock} scan_in[{index}] -> scan_out[{index}] flops {len(order)} wire_um {wire / dbu:.0f}"
                  f" first {order[0].getName()} last {order[-1].getName()}")

    # The tie goes once nothing is left on it.
    if len(tie_net.getITerms()) == 1 and not tie_net.getBTerms():
        odb.dbInst_destroy(tie.getInst())
        odb.dbNet_destroy(tie_net)

# Checks
loose = [inst.getName() for members in flops.values() for inst in members if inst.findITerm("SI").getNet() is None]
if loose:
    sys.exit(f"scan_stitch: {len(loose)} flops left without SI, first {loose[0]}")
text = "".join(f"{line}\n" for line in report)
sys.stdout.write("".join(f"scan_stitch: {line}\n" for line in report))
with open(f"{build}/4_3_stitch.rpt", "w") as handle:
    handle.write(text)
design.writeDb(f"{build}/4_3_stitch_raw.odb")
