# Scan swap: every flop becomes its scan twin with SE on scan_en and SI left for stitching
import os
import re
import sys

import odb
from session import open_design

level = os.environ["LEVEL"]
build = f"build/{level}"

tech, design = open_design(f"{build}/3_pdn.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_swap: no scan_en net")

# DFFHQN and DFFLQN have the same D, CLK and QN as SDFH and SDFL, which add SE and SI.
twin = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
others = []
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    found = twin.match(name)
    if not found:
        if name.startswith("DFF"):
            others.append(inst.getName())
        continue
    edge, drive, flavor = found.groups()
    master = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavor}")
    if master is None:
        sys.exit(f"scan_swap: no scan twin for {name}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    inst_name = inst.getName()
    location, orient, status = inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master, inst_name)
    # Flops that the floorplan fixed, such as the top's stations, keep their place. SDFH is wider than
    # DFFHQN but starts at the same site.
    if status != "NONE":
        scan.setOrient(orient)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

if others:
    sys.exit(f"scan_swap: {len(others)} flops have no scan twin, first {others[0]}")
design.evalTclString("global_connect")
print(f"scan_swap: {swapped} flops swapped to SDFH and SDFL")
design.writeDb(f"{build}/4_1_scan.odb")
