# Spare cell groups, added to the globally placed database before repair and detailed placement
import bisect
import csv
import fnmatch
import os
import sys

import numpy
import odb

level = os.environ["LEVEL"]
source = f"build/{level}/4_2_gplace.odb"
target = f"build/{level}/4_2_spares.odb"


def table(name):
    with open(f"flow/{name}") as stream:
        return list(csv.DictReader(stream))


mix = table("spare_cells.csv")
plan = {row["level"]: row for row in table("spare_levels.csv")}[level]
units = [row for row in table("spare_units.csv") if row["level"] == level]
spread_count = int(plan["spread groups"])
if len(units) + spread_count != int(plan["groups"]):
    sys.exit(f"spares: {len(units)} unit and {spread_count} spread groups do not make the {plan['groups']} planned")

db = odb.dbDatabase.create()
if odb.read_db(db, source) is None or db.getChip() is None:
    sys.exit(f"spares: cannot read {source}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    sys.exit(f"spares: {source} holds spare cells already")
masters = {row["kind"]: db.findMaster(row["cell"]) for row in mix}
missing = [row["cell"] for row in mix if masters[row["kind"]] is None]
if missing:
    sys.exit(f"spares: no master {' '.join(missing)}")

# A group stands in two rows of about equal width, so that every cell is near its middle.
cells = sorted(((entry, copy) for entry in mix for copy in range(int(entry["per group"]))),
               key=lambda cell: -masters[cell[0]["kind"]].getWidth())
halves, widths = [[], []], [0, 0]
for cell in cells:
    side = widths.index(min(widths))
    halves[side].append(cell)
    widths[side] += masters[cell[0]["kind"]].getWidth()
group_width = max(widths)

# Row spans
# Rows minus macros or partitions, and then minus hard blockages (the macros' pin keep-outs, the
# notch) for the places that can take a group. The tree stage removes the partitions' keep-outs for
# hold buffers, so the distances are taken over the rows with them. A sliver narrower than the
# narrowest spare cell holds none, and is left out.
narrowest = min(master.getWidth() for master in masters.values())
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_floors = [row.getBBox().yMin() for row in rows]
tallest = max(row.getBBox().dy() for row in rows)


def row_spans(obstacles):
    cuts = [[] for _ in rows]
    for obstacle in obstacles:
        for index in range(bisect.bisect_left(row_floors, obstacle.yMin() - tallest), len(rows)):
            box = rows[index].getBBox()
            if box.yMin() >= obstacle.yMax():
                break
            if box.yMax() > obstacle.yMin():
                cuts[index].append(obstacle)
    spans = []
    for row, row_cuts in zip(rows, cuts):
        box = row.getBBox()
        pieces = [(box.xMin(), box.xMax())]
        for obstacle in row_cuts:
            pieces = [piece for low, high in pieces
                      for piece in ((low, min(high, obstacle.xMin())), (max(low, obstacle.xMax()), high))
                      if piece[1] > piece[0]]
        spans += [(row, low, high) for low, high in pieces if high - low >= narrowest]
    return spans


blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
obstacles = blocks + [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]

# The top's fixed cells and clock buffers
# The floorplan fixes the station flops, which detailed placement cannot move a group off. The tree
# stage puts the H-tree's root and branch buffers under the clk pin, and its pad buffers on the middle
# line of the station band and of the two strips of the short arm (flow/htree_top.py). Groups keep off
# those places, so that the tree's buffers stay on their points. The partitions' tap cells are left to
# legalization, which keeps their groups where run 26 measured them.
if level == "copp_top":
    obstacles += [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock()
                  and inst.getPlacementStatus() in ("FIXED", "FIRM", "LOCKED", "COVER")]
    clock_pin = block.findBTerm("clk").getBBox()
    aggregate = block.findInst("u_agg").getBBox()
    band_low = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "copp_slice")
    band_middle = (band_low + clock_pin.yMax()) // 2
    core = block.getCoreArea()
    root_x, root_y = (clock_pin.xMin() + clock_pin.xMax()) // 2, clock_pin.yMax() - dbu
    obstacles.append(odb.Rect(root_x - 10 * dbu, root_y - 3 * dbu, root_x + 10 * dbu, root_y + dbu))
    obstacles.append(odb.Rect(core.xMin(), band_middle - tallest, core.xMax(), band_middle + tallest))
    for strip_x in ((core.xMin() + aggregate.xMin()) // 2, (aggregate.xMax() + clock_pin.xMin()) // 2):
        obstacles.append(odb.Rect(strip_x - dbu, aggregate.yMin(), strip_x + dbu, aggregate.yMax()))
spans = row_spans(obstacles)

# Points every 1.08 um along the middle of each row span, and the places where half a group fits
step = round(1.08 * dbu)
points = []
for row, low, high in row_spans(blocks):
    middle = (row.getBBox().yMin() + row.getBBox().yMax()) // 2
    points += [(x, middle) for x in range(low + min(step, high - low) // 2, high, step)]
# A place must have a free span in the row above or below that holds the group's second half.
spans_by_floor = {}
for row, low, high in spans:
    spans_by_floor.setdefault(row.getBBox().yMin(), []).append((row, low, high))


def neighbour(row, x):
    box = row.getBBox()
    for floor in (box.yMin() - box.dy(), box.yMax()):
        for other, low, high in spans_by_floor.get(floor, []):
            if low <= x - group_width // 2 and x + group_width // 2 <= high:
                return other
    return None


places = []
for row, low, high in spans:
    middle = (row.getBBox().yMin() + row.getBBox().yMax()) // 2
    if high - low >= group_width:
        places += [(x, middle, row) for x in sorted({min(max(x, low + group_width // 2), high - group_width // 2)
                                                     for x in range(low + step // 2, high, step)})
                   if neighbour(row, x) is not None]
if not places:
    sys.exit(f"spares: no place in {level} holds a group in two adjacent rows")
points = numpy.array(points, dtype=float)
place_xy = numpy.array([place[:2] for place in places], dtype=float)


def nearest_place(x, y):
    index = int(numpy.argmin(numpy.abs(place_xy[:, 0] - x) + numpy.abs(place_xy[:, 1] - y)))
    return places[index]


# Unit groups beside the middle of each unit's cells
# A unit's cells are those whose names start with one of its prefixes, or for an INSTANCE/PINS entry the
# cells on the nets of those pins. The top's station flops are named after their nets, so the stations
# of a slice are the cells on its request and configuration pins.
def unit_cells(selectors):
    found = {}
    for selector in selectors:
        matched = {}
        if "/" in selector:
            owner, pins = selector.split("/", 1)
            inst = block.findInst(owner)
            if inst is None:
                sys.exit(f"spares: no instance {owner} in {level}")
            for iterm in inst.getITerms():
                if iterm.getNet() is None or not fnmatch.fnmatchcase(iterm.getMTerm().getName(), pins):
                    continue
                for other in iterm.getNet().getITerms():
                    if not other.getInst().getMaster().isBlock():
                        matched[other.getInst().getName()] = other.getInst()
        else:
            matched = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(selector)}
        if not matched:
            sys.exit(f"spares: selector {selector} finds no cell in {level}")
        found.update(matched)
    return list(found.values())


anchors = []
for unit in units:
    members = unit_cells(unit["cells"].split())
    if not members:
        sys.exit(f"spares: no cell of {unit['unit']} ({unit['cells']}) in {level}")
    centres = numpy.array([((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                            (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2) for inst in members])
    x, y = numpy.median(centres, axis=0)
    anchors.append((unit["group"], nearest_place(x, y)))
    print(f"spares: {unit['unit']}, {len(members)} cells around ({x / dbu:.1f}, {y / dbu:.1f}) um")

# Spread groups
# Each goes to the row point farthest from every group placed so far, which bounds the distance from
# any row to its nearest group.
distance = numpy.full(len(points), numpy.inf)


def cover(place):
    global distance
    distance = numpy.minimum(distance, numpy.abs(points[:, 0] - place[0]) + numpy.abs(points[:, 1] - place[1]))


for _, place in anchors:
    cover(place)
for index in range(spread_count):
    far = points[int(numpy.argmax(distance))]
    place = nearest_place(*far)
    anchors.append((f"spread{index:02d}", place))
    cover(place)
print(f"spares: spread groups by farthest point, every sampled row point within {distance.max() / dbu:.1f} um of a group")

# Refinement
# Each spread group then moves to the middle (along x plus y) of the row points nearest to it, and the
# best of 20 rounds stays. This took the slice's largest distance from 24.7 to 19.0 um.
best = (distance.max(), list(anchors))
for _ in range(20):
    centres = numpy.array([place[:2] for _, place in anchors], dtype=float)
    owner = numpy.argmin(numpy.abs(points[:, None, 0] - centres[None, :, 0])
                         + numpy.abs(points[:, None, 1] - centres[None, :, 1]), axis=1)
    for index in range(len(units), len(anchors)):
        mine = points[owner == index]
        if len(mine):
            sums, differences = mine[:, 0] + mine[:, 1], mine[:, 0] - mine[:, 1]
            middle_sum = (sums.min() + sums.max()) / 2
            middle_difference = (differences.min() + differences.max()) / 2
            anchors[index] = (anchors[index][0], nearest_place((middle_sum + middle_difference) / 2,
                                                               (middle_sum - middle_difference) / 2))
    distance = numpy.full(len(points), numpy.inf)
    for _, place in anchors:
        cover(place)
    if distance.max() < best[0]:
        best = (distance.max(), list(anchors))
anchors = best[1]
print(f"spares: {len(anchors)} groups, every sampled row point within {best[0] / dbu:.1f} um of a group")

# Groups
# Each group's inputs are tied through its own tie cells, high only where low would assert a reset.
# Its outputs stay open. Every cell but the flops is dont_touch, and so are the tie nets, so that no
# repair sizes, buffers or removes them. A dont_touch flop stops the tree builder (ODB-0370), so the
# flops stay free. Nothing loads or clocks them, so no repair has a reason to touch them.
site = spans[0][0].getSite().getWidth()
kept = []


for group, (x, y, row) in anchors:
    low_net = odb.dbNet_create(block, f"spare_{group}_low")
    high_net = odb.dbNet_create(block, f"spare_{group}_high")
    for half, half_row, width in zip(halves, (row, neighbour(row, x)), widths):
        origin = half_row.getBBox().xMin()
        left = origin + (x - width // 2 - origin) // site * site
        for entry, copy in half:
            kind, master = entry["kind"], masters[entry["kind"]]
            high_pins = set(entry["inputs tied high"].split())
            name = f"spare_{group}_{kind}{copy if int(entry['per group']) > 1 else ''}"
            inst = odb.dbInst_create(block, master, name)
            inst.setOrient(half_row.getOrient())
            inst.setLocation(left, half_row.getBBox().yMin())
            inst.setPlacementStatus("PLACED")
            left += master.getWidth()
            for iterm in inst.getITerms():
                terminal = iterm.getMTerm()
                if terminal.getSigType() in ("POWER", "GROUND"):
                    continue
                if kind == "tielow" and terminal.getIoType() == "OUTPUT":
                    iterm.connect(low_net)
                elif kind == "tiehigh" and terminal.getIoType() == "OUTPUT":
                    iterm.connect(high_net)
                elif terminal.getIoType() == "INPUT":
                    iterm.connect(high_net if terminal.getName() in high_pins else low_net)
            if not master.getName().startswith("DFF"):
                kept.append(inst)
    kept += [low_net, high_net]

# Supply pins first, since the global connection skips dont_touch cells (ODB-0383)
block.globalConnect(False, False)
for item in kept:
    item.setDoNotTouch(True)

# Report
# Utilization of a partition counts macros over its core, and the top's its own cells over its rows.
core = block.getCoreArea()
core_area = core.dx() * core.dy()
if level == "copp_top":
    core_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
used = spare = spare_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
        continue
    if level == "copp_top" and master.isBlock():
        continue
    area = master.getWidth() * master.getHeight()
    used += area
    if inst.getName().startswith("spare_"):
        spare += area
        spare_cells += 1
ties = len(anchors) * sum(int(entry["per group"]) for entry in mix if entry["kind"].startswith("tie"))
print(f"spares: {spare_cells - ties} spare cells and {ties} tie cells, {spare / dbu ** 2:.2f} um2, "
      f"utilization {100 * (used - spare) / core_area:.2f}% without them and {100 * used / core_area:.2f}% with them")
for group, (x, y, _) in anchors:
    print(f"spares: group {group:12s} at ({x / dbu:8.3f}, {y / dbu:8.3f}) um")
odb.write_db(db, target)
