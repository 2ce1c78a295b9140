# Floorplan check of the top: channels, the notch, pin edges, partitions and utilization
import os
import sys

from session import open_design

channel_limit = 12.0

tech, design = open_design(os.environ.get("DB", "build/copp_top/4_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def fail(message):
    failures.append(message)


instances = {inst.getName(): inst for inst in block.getInsts()}
slices = sorted((instances[f"u_slice{index}"] for index in range(4)), key=lambda inst: inst.getBBox().xMin())
agg = instances["u_agg"]

# Order and channels
if [inst.getName() for inst in slices] != [f"u_slice{index}" for index in range(4)]:
    fail("the slices are not in order from west to east")
for west, east in zip(slices, slices[1:]):
    gap = um(east.getBBox().xMin() - west.getBBox().xMax())
    print(f"check: channel {west.getName()} to {east.getName()} {gap:.3f} um")
    if not 0 < gap <= channel_limit:
        fail(f"channel between {west.getName()} and {east.getName()} is {gap:.3f} um")
above = um(agg.getBBox().yMin() - slices[0].getBBox().yMax())
print(f"check: u_agg stands {above:.3f} um above u_slice0")
if not 0 < above <= channel_limit:
    fail(f"u_agg stands {above:.3f} um above u_slice0")
if not (agg.getBBox().xMin() < slices[0].getBBox().xMax() and slices[0].getBBox().xMin() < agg.getBBox().xMax()):
    fail("u_agg is not above u_slice0")

# Notch
# The die's polygon gives the notch as the box right of the short arm and above the long arm.
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
notch = (xs[1], ys[1], xs[2], ys[2])
print(f"check: notch from ({um(notch[0]):.3f}, {um(notch[1]):.3f}) to ({um(notch[2]):.3f}, {um(notch[3]):.3f}) um")


def in_notch(box):
    return box.xMax() > notch[0] and box.yMax() > notch[1] and box.xMin() < notch[2] and box.yMin() < notch[3]


inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and in_notch(inst.getBBox())]
rows = [row.getName() for row in block.getRows() if in_notch(row.getBBox())]
wires = set()
for net in block.getNets():
    for wire in net.getSWires():
        if any(not shape.isVia() and in_notch(shape) for shape in wire.getWires()):
            wires.add(net.getName())
    if net.getWire():
        box = net.getWire().getBBox()
        if box and in_notch(box):
            wires.add(net.getName())
for what, found in (("cells", inside), ("rows", rows), ("nets with wires", sorted(wires))):
    if found:
        fail(f"{len(found)} {what} in the notch, first {found[0]}")

# Pin edges


def pin_box(name):
    pins = block.findBTerm(name).getBPins()
    return pins[0].getBoxes()[0] if pins else None


# Scan ports stand beside the partition that their chain serves: slice 3's on the east edge at the
# band's height, slices 1 and 2's on the south edge in the channel east of each, and every other one
# on the west edge. A port is traced to its partition through the port buffers.
def partition_of(term, hops=4):
    net = term.getNet()
    seen = set()
    for _ in range(hops):
        if net is None or net.getName() in seen:
            return None
        seen.add(net.getName())
        following = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                return inst.getName()
            # Towards the partition: from a buffer's input for a top input, from its output for an output.
            towards = "INPUT" if term.getIoType() == "INPUT" else "OUTPUT"
            if inst.getMaster().getName().startswith(("BUF", "INV", "HB")) and iterm.getIoType() == towards:
                others = [other for other in inst.getITerms() if other.getNet() is not None
                          and other.getNet().getSigType() == "SIGNAL" and other.getMTerm().getName() != iterm.getMTerm().getName()]
                if others:
                    following = others[0].getNet()
        net = following
    return None


scan_owner = {term.getName(): partition_of(term) for term in block.getBTerms() if term.getName().startswith(("scan_in", "scan_out"))}
east_scan = {name for name, owner in scan_owner.items() if owner == "u_slice3"}
south_scan = {name: int(owner[-1]) for name, owner in scan_owner.items() if owner in ("u_slice1", "u_slice2")}
if len(east_scan) < 2 or len(south_scan) < 4:
    fail("the scan ports of slices 1 to 3 are not traced to their partitions")
band_low = slices[3].getBBox().yMax()
band_high = agg.getBBox().yMin()

die = block.getDieArea()
short_east = notch[0]
long_top = notch[1]
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_box(name)
    if box is None:
        fail(f"pin {name} is not placed")
        continue
    if name.startswith("hdr"):
        edge = box.yMin() == die.yMin()
        index = int(name[3])
        slice_box = slices[index].getBBox()
        slice_pin = slices[index].findITerm(name[:3] + name[4:]).getBBox()
        aligned = abs((box.xMin() + box.xMax()) - (slice_pin.xMin() + slice_pin.xMax())) <= 2
        if not (edge and slice_box.xMin() <= box.xMin() <= slice_box.xMax() and aligned):
            fail(f"pin {name} is not on the south edge below its slice pin")
    elif name.startswith("desc"):
        if box.xMax() != short_east or box.yMin() < long_top:
            fail(f"pin {name} is not on the notch's east edge of the short arm")
    elif name == "clk":
        if box.yMax() != long_top or box.xMin() < short_east:
            fail("pin clk is not on the notch's south edge")
    elif name in east_scan:
        if box.xMax() != die.xMax() or not band_low <= box.yMin() <= band_high:
            fail(f"pin {name} is not on the east edge at the band's height beside u_slice3")
    elif name in south_scan:
        index = south_scan[name]
        low, high = slices[index].getBBox().xMax(), slices[index + 1].getBBox().xMin()
        if box.yMin() != die.yMin() or not low <= box.xMin() <= high:
            fail(f"pin {name} is not on the south edge east of u_slice{index}")
    elif box.xMin() != die.xMin():
        fail(f"pin {name} is not on the west edge")

# Utilization of the top's own rows
# Cells and taps over the rows left beside the partitions and the FIFO memory, fill excluded.
core_area = 0
for row in block.getRows():
    box = row.getBBox()
    core_area += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
own = [inst for inst in block.getInsts()
       if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in own)
spare = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in own if inst.getName().startswith("spare_"))
print(f"check: the top's own rows hold {100 * used / core_area:.1f}% of their area ({used / dbu ** 2:.0f} of {core_area / dbu ** 2:.0f} um2), "
      f"{100 * (used - spare) / core_area:.1f}% without the spare cells")

for message in failures:
    print(f"check: FAIL {message}")
if failures:
    sys.exit(1)
print("check: top floorplan PASS")
