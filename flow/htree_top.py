# Core clock H-tree of the top, from the clk pin to the partitions' pins and the register groups
import json
import math
import sys

import odb
from session import open_design

build = "build/copp_top"

tech, design = open_design(f"{build}/4_3_stitch.odb", threads=4)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def centre(box):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Masters
root_master = db.findMaster("BUFx24_ASAP7_75t_L")
branch_master = db.findMaster("BUFx16f_ASAP7_75t_L")
pad_master = db.findMaster("BUFx16f_ASAP7_75t_L")
tap_master = db.findMaster("BUFx12f_ASAP7_75t_L")

# Sinks of clk
clock = block.findNet("clk")
partitions = []
registers = []
for iterm in clock.getITerms():
    master = iterm.getInst().getMaster()
    if master.getName() in ("copp_slice", "copp_agg"):
        partitions.append(iterm)
    else:
        registers.append(iterm)
if len(partitions) != 5:
    sys.exit(f"htree: {len(partitions)} partition clock pins on clk, expected 5")
print(f"htree: {len(partitions)} partition pins and {len(registers)} register clock pins on clk")

# Register groups
# The top's own clock pins are clustered by k-means from seeds spread by farthest point. One group holds
# about 150 pins, about a station's worth.
points = [centre(iterm.getBBox()) for iterm in registers]
count = max(1, math.ceil(len(points) / 150))
seeds = [points[0]]
while len(seeds) < count:
    seeds.append(max(points, key=lambda point: min(manhattan(point, seed) for seed in seeds)))
for _ in range(30):
    members = [[] for _ in seeds]
    for index, point in enumerate(points):
        members[min(range(len(seeds)), key=lambda k: manhattan(point, seeds[k]))].append(index)
    seeds = [(sum(points[i][0] for i in group) / len(group), sum(points[i][1] for i in group) / len(group))
             if group else seeds[k] for k, group in enumerate(members)]
groups = [group for group in members if group]

# Taps
taps = []
for iterm in sorted(partitions, key=lambda term: term.getInst().getName()):
    taps.append({"name": iterm.getInst().getName(), "kind": "partition", "point": centre(iterm.getBBox()),
                 "sinks": [iterm]})
for number, group in enumerate(sorted(groups, key=lambda members: min(points[i][0] for i in members))):
    x = sum(points[i][0] for i in group) / len(group)
    y = sum(points[i][1] for i in group) / len(group)
    taps.append({"name": f"group{number}", "kind": "registers", "point": (x, y), "sinks": [registers[i] for i in group]})
for tap in taps:
    print(f"htree: tap {tap['name']:>10} at ({tap['point'][0]:.1f}, {tap['point'][1]:.1f}) with {len(tap['sinks'])} sinks")

# Root
# The balance point is the place on the notch's south edge whose Manhattan distance to the farthest
# tap is least. The clk pin was placed there by the floorplan from estimated taps.
port = block.findBTerm("clk")
pin_x, pin_y = centre(port.getBBox())
edge_y = port.getBBox().yMax() / dbu
east_reach = max(tap["point"][0] + abs(tap["point"][1] - edge_y) for tap in taps)
west_reach = min(tap["point"][0] - abs(tap["point"][1] - edge_y) for tap in taps)
balance_x = (east_reach + west_reach) / 2
print(f"htree: balance point x {balance_x:.1f} um, clk pin at x {pin_x:.1f} um from the floorplan's estimate")

# The pin moves along the edge to the balance point, on the M5 track grid.
shift = round((balance_x - pin_x) / 0.048) * 0.048
for bpin in port.getBPins():
    for box in bpin.getBoxes():
        layer = box.getTechLayer()
        x_low, y_low, x_high, y_high = box.xMin() + um(shift), box.yMin(), box.xMax() + um(shift), box.yMax()
    odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(port)
odb.dbBox_create(bpin, layer, x_low, y_low, x_high, y_high)
bpin.setPlacementStatus("FIRM")
pin_x += shift
print(f"htree: clk pin moved by {shift:.3f} um to x {pin_x:.3f} um")

# Free sites
# Each row keeps the intervals taken by placed cells and hard blockages, and a buffer goes to the free
# span nearest its target.
site = um(0.054)
rows = [row for row in block.getRows()]
taken = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for row in rows:
        row_box = row.getBBox()
        if row_box.yMin() < box.yMax() and box.yMin() < row_box.yMax():
            taken.setdefault(row_box.yMin(), []).append((box.xMin(), box.xMax()))


def free_site(target, width):
    best = None
    for row in rows:
        box = row.getBBox()
        dy = abs((box.yMin() + box.yMax()) / 2 - um(target[1]))
        if best and dy >= best[0]:
            continue
        used = sorted((low, high) for low, high in taken.get(box.yMin(), []) if high > box.xMin() and low < box.xMax())
        start = box.xMin()
        gaps = []
        for low, high in used + [(box.xMax(), box.xMax())]:
            if low - start >= width:
                gaps.append((start, low))
            start = max(start, high)
        for low, high in gaps:
            want = um(target[0]) - width // 2
            x = min(max(want, low), high - width)
            x = box.xMin() + math.ceil((x - box.xMin()) / site) * site
            if x + width > high:
                x -= site
            if x < low:
                continue
            cost = dy + abs(x + width / 2 - um(target[0]))
            if best is None or cost < best[0]:
                best = (cost, x, box.yMin(), row.getOrient())
    if best is None:
        sys.exit(f"htree: no free site near ({target[0]:.1f}, {target[1]:.1f})")
    _, x, y, orient = best
    taken.setdefault(y, []).append((x, x + width))
    return x, y, orient


def add_buffer(name, master, target):
    x, y, orient = free_site(target, master.getWidth())
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    return inst


# Nets are named apart from their drivers (clk_ against htree_), because a net that shares an
# instance's name breaks the netlist readers and the SPEF's name map.
def add_net(name, driver, loads):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    driver.findITerm("Y").connect(net)
    for load in loads:
        if isinstance(load, odb.dbITerm):
            load.disconnect()
            load.connect(net)
        else:
            load.findITerm("A").connect(net)
    return net


def buffer_point(inst, pin):
    return centre(inst.findITerm(pin).getBBox())


# Pad points
# Every tap is reached through four buffers: the root buffer under the clk pin, a branch buffer in the
# cluster beside it, a pad buffer and the tap buffer. The branch and pad nets of every tap add up to
# the same Manhattan length, because each pad buffer stands where that sum equals the longest tap's.
# The global router takes these nets on M6 and M7 as non-leaf clock nets. Candidates lie on the middle line of the station band and on the middle lines of the two strips
# of the short arm, where rows are free of partitions. For each tap the candidate whose branch and pad
# run adds up to the target length, nearest the tap, is taken.
core = block.getCoreArea()
band_low = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "copp_slice") / dbu
band_high = edge_y
agg_box = block.findInst("u_agg").getBBox()
candidates = [(core.xMin() / dbu + 0.5 * step, (band_low + band_high) / 2)
              for step in range(int((core.xMax() - core.xMin()) / dbu / 0.5))]
for strip_x in ((core.xMin() / dbu + agg_box.xMin() / dbu) / 2, (agg_box.xMax() / dbu + port.getBBox().xMin() / dbu) / 2):
    candidates += [(strip_x, agg_box.yMin() / dbu + 0.5 * step) for step in range(int((agg_box.yMax() - agg_box.yMin()) / dbu / 0.5))]
root_point = (pin_x, band_high - 1.0)
target = max(manhattan(root_point, tap["point"]) for tap in taps) + 2.0
print(f"htree: every branch and pad run is {target:.1f} um")

# Buffers and nets
# The clk port then drives the root buffer alone.
root = add_buffer("htree_root", root_master, root_point)
for iterm in list(clock.getITerms()):
    iterm.disconnect()
root.findITerm("A").connect(clock)
branches = []
for tap in taps:
    branch = add_buffer(f"htree_branch_{tap['name']}", branch_master, root_point)
    branches.append(branch)
    tap["branch"] = branch
add_net("clk_root", root, branches)
report = []
for tap in taps:
    pad_point = min(candidates, key=lambda point: (round(abs(manhattan(root_point, point) + manhattan(point, tap["point"]) - target), 0),
                                                 manhattan(point, tap["point"])))
    tap_buffer = add_buffer(f"htree_tap_{tap['name']}", tap_master, tap["point"])
    pad = add_buffer(f"htree_pad_{tap['name']}", pad_master, pad_point)
    # A pad buffer that the free sites pushed off its point is moved outward along its line by half
    # the length it lost or gained, twice at most.
    for _ in range(2):
        run = manhattan(buffer_point(tap["branch"], "Y"), buffer_point(pad, "A")) + manhattan(buffer_point(pad, "Y"), buffer_point(tap_buffer, "A"))
        if abs(run - target) < 1.0:
            break
        x, y = pad.getLocation()
        taken[y].remove((x, x + pad_master.getWidth()))
        step = (target - run) / 2
        outward = 1 if pad_point[0] >= (root_point[0] + tap["point"][0]) / 2 else -1
        pad_point = (pad_point[0] + outward * step, pad_point[1])
        x, y, orient = free_site(pad_point, pad_master.getWidth())
        pad.setPlacementStatus("PLACED")
        pad.setOrient(orient)
        pad.setLocation(x, y)
        pad.setPlacementStatus("FIRM")
    add_net(f"clk_branch_{tap['name']}", tap["branch"], [pad])
    add_net(f"clk_pad_{tap['name']}", pad, [tap_buffer])
    tap_net = add_net(f"clk_tap_{tap['name']}", tap_buffer, tap["sinks"])
    if tap["kind"] == "partition":
        tap_net.setDoNotTouch(True)
    branch_run = manhattan(buffer_point(tap["branch"], "Y"), buffer_point(pad, "A"))
    pad_run = manhattan(buffer_point(pad, "Y"), buffer_point(tap_buffer, "A"))
    report.append({"tap": tap["name"], "kind": tap["kind"], "sinks": len(tap["sinks"]),
                   "tap_x": round(tap["point"][0], 2), "tap_y": round(tap["point"][1], 2),
                   "branch_um": round(branch_run, 1), "pad_um": round(pad_run, 1), "run_um": round(branch_run + pad_run, 1),
                   "tap_net": tap_net.getName(), "tap_buffer": tap_buffer.getName()})
    print(f"htree: {tap['name']:>10} {tap['kind']:>9} {len(tap['sinks']):5d} sinks  branch {branch_run:6.1f}  pad {pad_run:6.1f}"
          f"  run {branch_run + pad_run:6.1f} um")

# Trunk nets are left alone by repair. The tap nets of register groups get their trees next.
for net_name in ["clk_root"] + [f"clk_branch_{tap['name']}" for tap in taps] + [f"clk_pad_{tap['name']}" for tap in taps]:
    block.findNet(net_name).setDoNotTouch(True)
runs = [entry["run_um"] for entry in report]
print(f"htree: runs from {min(runs):.1f} to {max(runs):.1f} um")
with open(f"{build}/5_1_htree.json", "w") as handle:
    json.dump({"balance_x": balance_x, "pin_x": pin_x, "target_um": target, "taps": report}, handle, indent=1)
design.writeDb(f"{build}/5_1_htree.odb")
