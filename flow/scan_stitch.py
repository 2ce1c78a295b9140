# Scan stitching by location on the placed database
import os
import sys

import odb
from scan_chains import centre, clock_root, distance, driver_of, link_net
from session import open_design

level = os.environ["LEVEL"]
build = f"build/{level}"

tech, design = open_design(f"{build}/4_place.odb")
tcl = design.evalTclString
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(tcl("set scan_chains"))
chain_limit = int(tcl("set scan_chain_max"))
band = float(tcl("set scan_band_um")) * dbu


def port_centre(name):
    return centre(block.findBTerm(name).getBBox())


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if not flops:
    sys.exit("scan_stitch: no scan flops")
roots = {clock_root(inst) for inst in flops}
if roots != {"clk"}:
    sys.exit(f"scan_stitch: flops on clocks {sorted(map(str, roots))}, expected clk alone")
stitched = [inst.getName() for inst in flops if inst.findITerm("SI").getNet() is not None]
if stitched:
    sys.exit(f"scan_stitch: {len(stitched)} flops are stitched already, first {stitched[0]}")

# Chain ends at the scan_out ports
# The slice drives each scan_out from a register, which becomes the last flop of its chain. The aggregate
# ties its scan_out buffers low, and the last flop of the chain takes over the buffer's input.
ends = []
for index in range(chain_count):
    port = f"scan_out[{index}]"
    stage = driver_of(block.findBTerm(port).getNet())
    if stage is None or stage.getInst().getMaster().getName().split("_")[0] not in ("BUFx2", "INVx1", "INVx2", "BUFx4"):
        sys.exit(f"scan_stitch: {port} is not driven by a buffer or an inverter")
    source = stage.getInst().findITerm("A")
    feeder = driver_of(source.getNet())
    master = feeder.getInst().getMaster().getName() if feeder else ""
    if master.startswith("SDF"):
        ends.append(("register", feeder.getInst(), source))
    elif master.startswith("TIE"):
        ends.append(("tie", feeder.getInst(), source))
    else:
        sys.exit(f"scan_stitch: {port} comes from {master or 'nothing'}, neither a register nor a tie")
end_registers = {end[1].getName() for end in ends if end[0] == "register"}
body = [inst for inst in flops if inst.getName() not in end_registers]

# Order by location
# A serpentine over horizontal bands, split into equal runs, keeps every chain in one region of the core.
def serpentine(inst):
    x, y = centre(inst.getBBox())
    row = y // band
    return (row, x if row % 2 == 0 else -x)


body.sort(key=serpentine)
size = -(-len(body) // chain_count)
chains = [body[index * size:(index + 1) * size] for index in range(chain_count)]

# Orientation
# A port path keeps only what the 900 ps scan budget leaves of the period, so the end of a run that is
# nearer the pins goes to the port side. Where a scan_out register closes the chain, the run starts at its
# scan_in pin and the long wire runs between two flops instead. Where the chain drives the port
# buffer itself, the run ends at that buffer, so the last QN, which also feeds logic, stays short.
for index, chain in enumerate(chains):
    if ends[index][0] == "register":
        anchor = port_centre(f"scan_in[{index}]")
        flip = distance(centre(chain[-1].getBBox()), anchor) < distance(centre(chain[0].getBBox()), anchor)
    else:
        anchor = centre(ends[index][2].getInst().getBBox())
        flip = distance(centre(chain[0].getBBox()), anchor) < distance(centre(chain[-1].getBBox()), anchor)
    if flip:
        chain.reverse()
    # A synchronizer's first stage may go metastable, so it never drives the scan_out path.
    if ends[index][0] == "tie":
        last = len(chain) - 1
        while last > 0 and "first_stage" in chain[last].getName():
            last -= 1
        chain.append(chain.pop(last))
    else:
        chain.append(ends[index][1])


# Stitch
report = []
for index, chain in enumerate(chains):
    chain[0].findITerm("SI").connect(block.findBTerm(f"scan_in[{index}]").getNet())
    wire = distance(port_centre(f"scan_in[{index}]"), centre(chain[0].getBBox()))
    for previous, current in zip(chain, chain[1:]):
        current.findITerm("SI").connect(link_net(block, previous))
        wire += distance(centre(previous.getBBox()), centre(current.getBBox()))
    kind, inst, source = ends[index]
    if kind == "tie":
        source.disconnect()
        source.connect(link_net(block, chain[-1]))
        wire += distance(centre(chain[-1].getBBox()), centre(source.getInst().getBBox()))
    report.append(
        f"chain {index} scan_in[{index}] -> scan_out[{index}] flops {len(chain)} wire_um {wire / dbu:.0f}"
        f" first {chain[0].getName()} last {chain[-1].getName()}"
    )

# Ties left with no load are removed.
ties = {end[1].getName(): end[1] for end in ends if end[0] == "tie"}
for inst in ties.values():
    net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
    if net is not None and len(net.getITerms()) == 1 and not net.getBTerms():
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)

# Checks
for index, chain in enumerate(chains):
    if "first_stage" in chain[-1].getName():
        sys.exit(f"scan_stitch: chain {index} ends on the synchronizer stage {chain[-1].getName()}")
loose = [inst.getName() for inst in flops if inst.findITerm("SI").getNet() is None]
if loose:
    sys.exit(f"scan_stitch: {len(loose)} flops left without SI, first {loose[0]}")
total = sum(len(chain) for chain in chains)
report.append(f"total flops {total} in {chain_count} chains, limit {chain_limit} a chain")
sys.stdout.write("".join(f"scan_stitch: {line}\n" for line in report))
longest = max(len(chain) for chain in chains)
if longest > chain_limit:
    sys.exit(f"scan_stitch: a chain holds {longest} flops, over the limit of {chain_limit}")

text = "\n".join(report) + "\n"
with open(f"{build}/4_3_stitch.rpt", "w") as handle:
    handle.write(text)
design.writeDb(f"{build}/4_3_stitch.odb")
