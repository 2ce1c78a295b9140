# Floorplan and scan check of a placed partition: utilization, keep-outs, pins, macros, layers and scan flops
import os
import re
import sys
import tomllib

from session import open_design

level = os.environ["LEVEL"]

tech, design = open_design(os.environ["DB"])
tcl = design.evalTclString
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)


def setting(name):
    return tcl(f"set {name}")


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Utilization
# Cells and taps (fill excluded) and macros over the core. A placed database sits below the target by
# the room left for repair and the clock tree, so it must lie from 8 points below to 1 point above it.
target = 100 * float(setting(f"utilization({level})"))
placed = [inst for inst in insts if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed)
spare = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed if inst.getName().startswith("spare_"))
utilization = 100 * used / (core.dx() * core.dy())
print(f"check: utilization {utilization:.1f}% against a target of {target:.0f}%, "
      f"{100 * (used - spare) / (core.dx() * core.dy()):.1f}% without the spare cells")
if not target - 8 <= utilization <= target + 1:
    fail(f"utilization {utilization:.1f}% is outside {target - 8:.0f} to {target + 1:.0f}%")

# Macros: inside the core, apart, on the grid, pin edge facing inward
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} lies outside the core")
    x, y = inst.getLocation()
    if (x - core.xMin()) % round(0.054 * dbu) or y % round(0.048 * dbu):
        fail(f"{name} is off the site and M4 track grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is not fixed")
    west = (box.xMin() + box.xMax()) / 2 < (die.xMin() + die.xMax()) / 2
    expected = "MY" if west else "R0"
    if inst.getOrient() != expected:
        fail(f"{name} is {inst.getOrient()}, its pins must face inward ({expected})")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{first.getName()} overlaps {second.getName()}")

# Keep-outs beside the pin edges
# Blockages must cover the strip past the end caps, and no cell but a tap may stand in it.
keepout = round(float(setting("macro_keepout")) * dbu)
for inst in macros:
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        strip = (box.xMax(), box.yMin(), box.xMax() + keepout, box.yMax())
    else:
        strip = (box.xMin() - keepout, box.yMin(), box.xMin(), box.yMax())
    reach = round(1.0 * dbu)
    covered = any(b.getBBox().xMin() <= strip[0] + reach and b.getBBox().xMax() >= strip[2] - reach
                  and b.getBBox().yMin() <= strip[1] and b.getBBox().yMax() >= strip[3] and not b.isSoft()
                  for b in block.getBlockages())
    if not covered:
        fail(f"no blockage keeps the {keepout / dbu:.1f} um beside {inst.getName()}'s pins clear")
    inside = []
    for cell in insts:
        if cell.getMaster().isBlock() or cell.getMaster().getName().startswith("TAPCELL"):
            continue
        cell_box = cell.getBBox()
        centre_x = (cell_box.xMin() + cell_box.xMax()) / 2
        centre_y = (cell_box.yMin() + cell_box.yMax()) / 2
        if strip[0] < centre_x < strip[2] and strip[1] < centre_y < strip[3]:
            inside.append(cell.getName())
    if inside:
        fail(f"{len(inside)} cells stand in the keep-out of {inst.getName()}, first {inside[0]}")

# Pin sides and layers
sides = {
    "copp_slice": [
        (r"^hdr_", "south"),
        (r"^(req_|cfg_|ts|rst_n|clk|scan_)", "north"),
    ],
    "copp_agg": [
        (r"^(req_|rst_n|clk|scan_)", "south"),
        (r"^(cfg_|ts)", "west"),
        (r"^(desc_|fifo_read)", "east"),
    ],
}[level]
layers = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    edge = next((side for pattern, side in sides if re.match(pattern, name)), None)
    if edge is None:
        fail(f"pin {name} has no planned edge")
        continue
    pins = term.getBPins()
    if not pins:
        fail(f"pin {name} is not placed")
        continue
    for shape in pins[0].getBoxes():
        found = {
            "south": shape.yMin() == die.yMin(),
            "north": shape.yMax() == die.yMax(),
            "west": shape.xMin() == die.xMin(),
            "east": shape.xMax() == die.xMax(),
        }[edge]
        if not found:
            fail(f"pin {name} is not on the {edge} edge")
        if shape.getTechLayer().getName() != layers[edge]:
            fail(f"pin {name} is on {shape.getTechLayer().getName()}, not {layers[edge]}")

# Routing layers
# The flow's top layer must be the limits file's, and no pin or supply shape may lie above it.
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)
top_layer = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
flow_top = setting(f"top_layer({level})")
if flow_top != top_layer:
    fail(f"the flow routes up to {flow_top}, the limits allow {top_layer}")
tech_db = design.getTech().getDB().getTech()
top_number = tech_db.findLayer(top_layer).getRoutingLevel()
supply_number = tech_db.findLayer(top_supply).getRoutingLevel()
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer()
            limit = supply_number if term.getSigType() in ("POWER", "GROUND") else top_number
            if layer.getRoutingLevel() > limit:
                fail(f"pin {term.getName()} lies on {layer.getName()}")
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = shape.getTechLayer()
            if layer.getRoutingLevel() > supply_number:
                fail(f"supply wire of {net.getName()} on {layer.getName()}")
                break

# Scan flops
# Every flop must be a scan flop with SE on scan_en. SI stays open until the chains are stitched. Spare
# flops stay plain, since a metal fix cannot take a scan flop out of its chain.
scan_enable = block.findNet("scan_en")
plain = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFF")
         and not inst.getName().startswith("spare_")]
scan = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
if plain:
    fail(f"{len(plain)} flops have not been swapped, first {plain[0]}")
if not scan:
    fail("no scan flops")
loose = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() != scan_enable]
if loose:
    fail(f"{len(loose)} scan flops have SE off scan_en, first {loose[0]}")
stitched = sum(1 for inst in scan if inst.findITerm("SI").getNet() is not None)
print(f"check: {len(scan)} scan flops, {stitched} with SI connected, {len(macros)} macros")

for message in failures:
    print(f"check: FAIL {message}")
if failures:
    sys.exit(1)
print("check: floorplan and scan PASS")
