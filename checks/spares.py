# Spare cell groups of each level against the plan in flow/spare_*.csv
import csv
import fnmatch
import os
import sys

import numpy
import odb

LEVELS = ["copp_slice", "copp_agg", "copp_top"]
SAMPLE_UM = 0.216
UNIT_UM = 8.0


def table(name):
    with open(f"flow/{name}") as stream:
        return list(csv.DictReader(stream))


mix = {row["kind"]: row for row in table("spare_cells.csv")}
plans = {row["level"]: row for row in table("spare_levels.csv")}
units = table("spare_units.csv")
results = []


def judge(level, item, passed, text):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {level} {item}  {text}")


def first(names):
    names = sorted(names)
    return f"{len(names)}, first {names[0]}" if names else "0"


def expected_names(group):
    names = {}
    for kind, row in mix.items():
        copies = int(row["per group"])
        for copy in range(copies):
            names[f"spare_{group}_{kind}{copy if copies > 1 else ''}"] = kind
    return names


def inside(box, core):
    return core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# A unit's cells, found as in flow/spares.py, and the selectors that find none
def unit_cells(block, selectors):
    found, empty = {}, []
    for selector in selectors:
        matched = {}
        if "/" in selector:
            owner, pins = selector.split("/", 1)
            inst = block.findInst(owner)
            for iterm in inst.getITerms() if inst is not None else []:
                if iterm.getNet() is None or not fnmatch.fnmatchcase(iterm.getMTerm().getName(), pins):
                    continue
                for other in iterm.getNet().getITerms():
                    if not other.getInst().getMaster().isBlock() and not other.getInst().getName().startswith("spare_"):
                        matched[other.getInst().getName()] = other.getInst()
        else:
            matched = {inst.getName(): inst for inst in block.getInsts()
                       if inst.getName().startswith(selector) and not inst.getName().startswith("spare_")}
        if not matched:
            empty.append(selector)
        found.update(matched)
    return list(found.values()), empty


# A sliver between a macro's halo and its keep-out holds no cell, so spans narrower than the narrowest
# spare cell are left out.
def free_spans(block, narrowest):
    obstacles = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    obstacles += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    spans = []
    for row in block.getRows():
        box = row.getBBox()
        pieces = [(box.xMin(), box.xMax())]
        for obstacle in obstacles:
            if obstacle.yMin() >= box.yMax() or obstacle.yMax() <= box.yMin():
                continue
            pieces = [piece for low, high in pieces
                      for piece in ((low, min(high, obstacle.xMin())), (max(low, obstacle.xMax()), high))
                      if piece[1] > piece[0]]
        middle = (box.yMin() + box.yMax()) // 2
        spans += [(middle, low, high) for low, high in pieces if high - low >= narrowest]
    return spans


def check(level, path):
    plan = plans[level]
    if not os.path.isfile(path):
        judge(level, "database", False, f"missing {path}")
        return
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        judge(level, "database", False, f"{path} holds no design")
        return
    block = db.getChip().getBlock()
    if block.getName() != level:
        judge(level, "database", False, f"{path} holds {block.getName()}")
        return
    dbu = block.getDbUnitsPerMicron()
    print(f"spares {level}: {path}")

    # Groups and kinds
    groups = [row["group"] for row in units if row["level"] == level]
    groups += [f"spread{index:02d}" for index in range(int(plan["spread groups"]))]
    expected = {}
    for group in groups:
        for name, kind in expected_names(group).items():
            expected[name] = (group, kind)
    spares = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}
    found_groups = {expected[name][0] for name in spares if name in expected}
    judge(level, "groups", len(found_groups) == len(groups) == int(plan["groups"]),
          f"{len(found_groups)} of {len(groups)} planned ({plan['groups']} in the plan)")
    missing = set(expected) - set(spares)
    unknown = set(spares) - set(expected)
    judge(level, "cells missing", not missing, first(missing))
    judge(level, "cells not in the plan", not unknown, first(unknown))
    wrong = [name for name, inst in spares.items() if name in expected
             and inst.getMaster().getName() != mix[expected[name][1]]["cell"]]
    judge(level, "cells of another master", not wrong, first(wrong))

    # Placement and supply
    core = block.getCoreArea()
    unplaced = [name for name, inst in spares.items() if inst.getPlacementStatus() != "FIRM"
                or not inside(inst.getBBox(), core)]
    judge(level, "cells not FIRM in the core", not unplaced, first(unplaced))
    unpowered = [name for name, inst in spares.items() for iterm in inst.getITerms()
                 if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    judge(level, "supply pins open", not unpowered, first(unpowered))

    # Unit groups
    # The middle of each unit's group must lie within UNIT_UM of the median of the unit's cells, and
    # every selector of the unit must find a cell.
    for row in units:
        if row["level"] != level:
            continue
        members, empty = unit_cells(block, row["cells"].split())
        group_cells = [inst for name, inst in spares.items() if expected.get(name, (None,))[0] == row["group"]]
        if empty or not members or not group_cells:
            judge(level, f"unit {row['group']}", False,
                  f"{len(members)} unit cells, {len(group_cells)} group cells, selectors finding nothing: {' '.join(empty) or 'none'}")
            continue
        unit_x, unit_y = numpy.median(numpy.array([centre(inst.getBBox()) for inst in members]), axis=0)
        group_x, group_y = numpy.mean(numpy.array([centre(inst.getBBox()) for inst in group_cells]), axis=0)
        gap = (abs(group_x - unit_x) + abs(group_y - unit_y)) / dbu
        judge(level, f"unit {row['group']}", gap <= UNIT_UM,
              f"group middle {gap:.2f} um from the median of {len(members)} unit cells against {UNIT_UM:.1f} um")

    # Ties, open outputs, free flops
    # Every input must sit on its own group's tie net, which nothing else loads, and every output must
    # drive nothing. A flop's clock pin on the tie net keeps it off every clock tree, and a flop with
    # open outputs and no scan input is on no chain.
    untied, loaded, foreign, clocked, scanned, loose = [], [], [], [], [], []
    for group in groups:
        names = expected_names(group)
        low = spares.get(f"spare_{group}_tielow")
        high = spares.get(f"spare_{group}_tiehigh")
        ties = {}
        for kind, inst, pin in (("low", low, "L"), ("high", high, "H")):
            net = inst.findITerm(pin).getNet() if inst is not None and inst.getMaster().findMTerm(pin) else None
            ties[kind] = net
            if net is None:
                continue
            if net.getBTerms() or any(iterm.getInst().getName() not in names for iterm in net.getITerms()):
                foreign.append(net.getName())
            if not net.isDoNotTouch():
                loose.append(net.getName())
        for name, kind in names.items():
            inst = spares.get(name)
            if inst is None:
                continue
            high_pins = set(mix[kind]["inputs tied high"].split())
            if kind not in ("tielow", "tiehigh", "flop", "resetflop") and not inst.isDoNotTouch():
                loose.append(name)
            if kind in ("tielow", "tiehigh") and not inst.isDoNotTouch():
                loose.append(name)
            if inst.getMaster().getName().startswith("SDF") or inst.findITerm("SI") is not None:
                scanned.append(name)
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{name}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal():
                    tie = ties["high" if iterm.getMTerm().getName() in high_pins else "low"]
                    if net is None or tie is None or net.getName() != tie.getName():
                        untied.append(pin)
                    if iterm.getMTerm().getName() == "CLK" and (net is None or ties["low"] is None
                                                               or net.getSigType() == "CLOCK"
                                                               or net.getName() != ties["low"].getName()):
                        clocked.append(pin)
                elif iterm.isOutputSignal() and kind not in ("tielow", "tiehigh"):
                    if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                        loaded.append(pin)
    judge(level, "inputs off their group's tie net", not untied, first(untied))
    judge(level, "outputs with a load", not loaded, first(loaded))
    judge(level, "tie nets reaching other cells", not foreign, first(foreign))
    judge(level, "flop clocks off the tie net", not clocked, first(clocked))
    judge(level, "flops on a scan chain", not scanned, first(scanned))
    judge(level, "cells and tie nets without dont_touch", not loose, first(loose))

    # Largest distance to each kind
    # From points every SAMPLE_UM along the middle of every free row span to the nearest cell of the
    # kind, along x plus y, to the cell's centre.
    narrowest = min(master.getWidth() for master in (db.findMaster(row["cell"]) for row in mix.values()) if master)
    spans = free_spans(block, narrowest)
    step = round(SAMPLE_UM * dbu)
    points = numpy.array([(x, middle) for middle, low, high in spans for x in range(low + step // 2, high, step)],
                         dtype=float)
    limit = float(plan["largest distance (um)"])
    for kind, row in mix.items():
        centres = numpy.array([((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                               for name, inst in spares.items() if expected.get(name, (None, None))[1] == kind
                               for box in [inst.getBBox()]], dtype=float)
        planned = len(groups) * int(row["per group"])
        if len(centres) == 0 or len(points) == 0:
            judge(level, kind, False, f"0 of {planned} cells, or no free row")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in centres:
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        worst = nearest.max() / dbu
        far_x, far_y = points[int(numpy.argmax(nearest))] / dbu
        text = f"{len(centres)} of {planned} cells, farthest row point {worst:.1f} um away at ({far_x:.1f}, {far_y:.1f})"
        if kind in ("tielow", "tiehigh"):
            judge(level, kind, len(centres) == planned, text)
        else:
            judge(level, kind, len(centres) == planned and worst <= limit, f"{text} against {limit:.1f} um")

    # Utilization
    # A partition counts its macros over the core, the top its own cells over its rows.
    area = core.dx() * core.dy()
    if level == "copp_top":
        area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    used = spare = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
            continue
        if level == "copp_top" and master.isBlock():
            continue
        size = master.getWidth() * master.getHeight()
        used += size
        if inst.getName().startswith("spare_"):
            spare += size
    ties = sum(1 for name in spares if expected.get(name, (None, None))[1] in ("tielow", "tiehigh"))
    print(f"      {len(spares) - ties} spare cells and {ties} tie cells on {spare / dbu ** 2:.2f} um2, "
          f"utilization {100 * (used - spare) / area:.2f}% without them and {100 * used / area:.2f}% with them")


# Levels and databases: LEVEL=PATH arguments, or every level's final database
requests = sys.argv[1:] or [f"{level}=build/{level}/7_eco.odb" for level in LEVELS]
for request in requests:
    level, _, path = request.partition("=")
    if level not in plans:
        judge(level, "plan", False, f"no level {level} in flow/spare_levels.csv")
        continue
    try:
        check(level, path or f"build/{level}/7_eco.odb")
    except Exception as error:
        judge(level, "run", False, f"the check stopped ({type(error).__name__}: {error})")

failed = results.count(False)
print(f"spares: {len(results) - failed} of {len(results)} pass")
print(f"spares {'FAIL' if failed or not results else 'PASS'}")
sys.exit(1 if failed or not results else 0)
