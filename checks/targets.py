# Targets that sign-off does not measure, on the final databases and reports
import csv
import json
import os
import re
import sys
from collections import deque
from pathlib import Path

import odb

PARTITIONS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_agg"]
LEVELS = ["copp_slice", "copp_agg", "copp_top"]
UTILIZATION = {"copp_slice": 54.0, "copp_agg": 52.0}
results = []


class Missing(Exception):
    pass


def setting(name, default):
    return os.environ.get(name) or default


def judge(name, passed, text):
    results.append((name, passed))
    print(f"{'pass' if passed else 'FAIL'}  {name}  {text}")


def need(path):
    if not Path(path).is_file():
        raise Missing(f"missing input {path}")
    return path


def run(name, check):
    try:
        check()
    except Missing as error:
        judge(name, False, str(error))
    except (ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        judge(name, False, f"unreadable input ({type(error).__name__}: {error})")
    except Exception as error:
        judge(name, False, f"the check crashed ({type(error).__name__}: {error})")


databases = {}
# A partition's final database is the one after its hold ECO.
FINAL = {"copp_slice": "7_eco", "copp_agg": "7_eco", "copp_top": "7_eco"}


def block(level):
    if level not in databases:
        path = need(setting(f"DB_{level}", f"build/{level}/{FINAL[level]}.odb"))
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None:
            raise Missing(f"{path} holds no design")
        databases[level] = db.getChip().getBlock()
    return databases[level]


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") \
        or master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def area(master):
    return master.getWidth() * master.getHeight()


# Utilization
# Cells and taps (fill excluded) and macros over the core. The outline is sized so that the final
# database lands on the target, so it must lie within one point of it.
def utilization(level):
    top = block(level)
    core = top.getCoreArea()
    counted = [inst for inst in top.getInsts() if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))
               and inst.getMaster().getType() != "CORE_SPACER"]
    used = sum(area(inst.getMaster()) for inst in counted)
    spare = sum(area(inst.getMaster()) for inst in counted if inst.getName().startswith("spare_"))
    measured = 100.0 * used / (core.dx() * core.dy())
    target = UTILIZATION[level]
    judge(f"utilization_{level}", abs(measured - target) <= 1.0,
          f"{measured:.2f}% against {target:.0f}% (within 1 point), {100.0 * (used - spare) / (core.dx() * core.dy()):.2f}% "
          f"without the spare cells")


# Channels between partitions
# A channel is the gap between two facing partition edges that overlap, with no partition between them.
def channels():
    top = block("copp_top")
    boxes = {}
    for inst in top.getInsts():
        if inst.getName() in PARTITIONS:
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if set(boxes) != set(PARTITIONS):
        raise Missing(f"copp_top lacks {sorted(set(PARTITIONS) - set(boxes))}")
    scale = top.getDbUnitsPerMicron()
    widths = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            low, high = boxes[first][:2], boxes[first][2:]
            other_low, other_high = boxes[second][:2], boxes[second][2:]
            for across in (0, 1):
                along = 1 - across
                overlap_low = max(low[along], other_low[along])
                overlap_high = min(high[along], other_high[along])
                if overlap_high <= overlap_low:
                    continue
                if high[across] <= other_low[across]:
                    gap_low, gap_high = high[across], other_low[across]
                elif other_high[across] <= low[across]:
                    gap_low, gap_high = other_high[across], low[across]
                else:
                    continue
                region = [0, 0, 0, 0]
                region[across], region[across + 2] = gap_low, gap_high
                region[along], region[along + 2] = overlap_low, overlap_high
                if any(name not in (first, second) and inside(boxes[name], region) for name in names):
                    continue
                widths.append(((gap_high - gap_low) / scale, f"{first}-{second}"))
    if not widths:
        raise Missing("no two partitions face each other")
    for width, pair in sorted(widths, key=lambda entry: entry[1]):
        print(f"      channel {pair} {width:.2f} um")
    widest = max(widths)
    judge("channel_width", widest[0] <= 12.0, f"widest {widest[0]:.2f} um ({widest[1]}) against 12 um")


def inside(box, region):
    return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]


# SLVT share
# Counted over the standard cells of the level itself, taps and fill left out.
def slvt(level):
    cells = [inst.getMaster().getName() for inst in block(level).getInsts()
             if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
    if not cells:
        raise Missing(f"{level} has no standard cells")
    share = 100.0 * sum(name.endswith("_ASAP7_75t_SL") for name in cells) / len(cells)
    judge(f"slvt_{level}", share <= 35.0, f"{share:.1f}% of {len(cells)} cells against 35%")


# Hold buffers
# repair_timing -hold names every buffer that it inserts hold<N> (seen on a scratch copy of the
# placed top), so they are found by name and not by cell type. The flow's own hold cells count too:
# pad_hold's hold_pad_<N>, the top's minimum-budget hold_minimum_r<R>_<N> and the feed-through buffers
# that its budget repair puts back as hold_budget_r<R>_<N>. Any other name that starts with hold fails
# the row, so that a new kind cannot drop out of the count unseen.
HOLD_NAME = re.compile(r"^hold(\d+|_pad_\d+|_minimum_r\d+_\d+|_budget_r\d+_\d+)$")


def hold_buffers():
    counts = {"copp_slice": 4, "copp_agg": 1, "copp_top": 1}
    total_hold = total_area = 0
    for level in LEVELS:
        hold = cell_area = buffers = 0
        unknown = []
        for inst in block(level).getInsts():
            master = inst.getMaster()
            if master.isBlock() or physical_only(master):
                continue
            cell_area += area(master)
            name = inst.getName().split("/")[-1]
            if HOLD_NAME.match(name):
                hold += area(master)
                buffers += 1
            elif name.startswith("hold"):
                unknown.append(name)
        scale = block(level).getDbUnitsPerMicron() ** 2
        share = 100.0 * hold / cell_area
        judge(f"hold_buffers_{level}", share < 10.0 and not unknown,
              f"{buffers} buffers, {hold / scale:.1f} of {cell_area / scale:.1f} um2 ({share:.2f}%) against 10%"
              + (f", {len(unknown)} cells named hold* of no known kind ({', '.join(unknown[:3])})" if unknown else ""))
        total_hold += counts[level] * hold / scale
        total_area += counts[level] * cell_area / scale
    share = 100.0 * total_hold / total_area
    judge("hold_buffers_all", share < 10.0, f"{total_hold:.1f} of {total_area:.1f} um2 ({share:.2f}%) over every instance")


# Slice to aggregate latency
# The fewest flops between u_sliceN/req_valid and u_agg/req_valid[N] in the top netlist, following
# only D to QN through flops, plus the register behind the aggregate's own req_valid[N] pin.
def is_flop(master):
    return master.getName().startswith(("SDF", "DFF"))


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]


def fewest_flops(start_net, reached, limit=8):
    depth = {start_net.getName(): 0}
    queue = deque([(start_net, 0)])
    while queue:
        net, flops = queue.popleft()
        if flops > depth.get(net.getName(), limit):
            continue
        if reached(net):
            return flops
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if is_flop(master):
                if iterm.getMTerm().getName() != "D":
                    continue
                step = 1
            else:
                step = 0
            for next_net in outputs(inst):
                if flops + step < depth.get(next_net.getName(), limit + 1):
                    depth[next_net.getName()] = flops + step
                    if step:
                        queue.append((next_net, flops + step))
                    else:
                        queue.appendleft((next_net, flops + step))
    return None


def slice_to_aggregate():
    top = block("copp_top")
    aggregate = top.findInst("u_agg")
    if aggregate is None:
        raise Missing("copp_top has no u_agg")
    inner = block("copp_agg")
    for index in range(4):
        slice_inst = top.findInst(f"u_slice{index}")
        if slice_inst is None:
            raise Missing(f"copp_top has no u_slice{index}")
        source = slice_inst.findITerm("req_valid").getNet()
        sink = aggregate.findITerm(f"req_valid[{index}]").getNet()
        if source is None or sink is None:
            judge(f"slice_to_aggregate_{index}", False, "req_valid is not connected at the top")
            continue
        top_flops = fewest_flops(source, lambda net: net.getName() == sink.getName())
        port = inner.findBTerm(f"req_valid[{index}]")
        if port is None or port.getNet() is None:
            raise Missing(f"copp_agg has no connected req_valid[{index}]")
        registered = bool(reachable_d_pins(port.getNet()))
        if top_flops is None:
            judge(f"slice_to_aggregate_{index}", False, "no path from u_slice req_valid to u_agg")
            continue
        cycles = top_flops + (1 if registered else 0)
        judge(f"slice_to_aggregate_{index}", registered and cycles <= 3,
              f"{top_flops} flops at the top + {'1' if registered else 'no'} input register = {cycles} cycles "
              f"against 3")


def reachable_d_pins(start_net):
    seen = {start_net.getName()}
    queue = deque([start_net])
    found = []
    while queue:
        net = queue.popleft()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            if is_flop(master):
                if iterm.getMTerm().getName() == "D":
                    found.append(iterm)
                continue
            for next_net in outputs(iterm.getInst()):
                if next_net.getName() not in seen:
                    seen.add(next_net.getName())
                    queue.append(next_net)
    return found


# Tap arrivals
# The top's tap report has a section for each corner and mode, with one row per H-tree tap whose
# second column is the arrival at the tap (ps).
SECTION = re.compile(r"^corner (\S+), mode (\S+),")
TAP_ROW = re.compile(r"^\s+(u_\w+|group\d+)\s+(\S+)\s")


def taps():
    path = need(setting("TAP_REPORT", "build/copp_top/7_taps.rpt"))
    sections = {}
    current = None
    for text in Path(path).read_text().splitlines():
        if found := SECTION.match(text):
            current = f"{found.group(1)}_{found.group(2)}"
            sections[current] = {}
        elif (found := TAP_ROW.match(text)) and current:
            sections[current][found.group(1)] = float(found.group(2))
    if not sections or not all(sections.values()):
        raise ValueError(f"{path} has no tap arrivals")
    for name, arrivals in sections.items():
        spread = max(arrivals.values()) - min(arrivals.values())
        if spread != spread:
            raise ValueError(f"{path}: an arrival in {name} is not a number")
        judge(f"tap_spread_{name}", spread <= 20.0,
              f"{len(arrivals)} taps, {min(arrivals.values()):.1f} to {max(arrivals.values()):.1f} ps, "
              f"spread {spread:.1f} ps against 20 ps")


# Static IR drop per rail
# Each partition's own worst drop adds to the top's worst drop at that partition's instance.
ITEM = re.compile(r"^([0-9.eE+-]+) %.*?, ([0-9.eE+-]+) mV at ")


def signoff_drops(level):
    path = need(f"{setting('SIGNOFF_DIR', 'build/signoff')}/{level}/report.json")
    report = json.loads(Path(path).read_text())
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        if item["name"].startswith("drop/"):
            found = ITEM.match(item["text"])
            if not found:
                raise ValueError(f"{path}: ir item {item['name']} reads '{item['text']}'")
            drops[item["name"][5:]] = (float(found.group(1)), float(found.group(2)))
    if not drops:
        raise ValueError(f"{path} has no ir drop items")
    return drops


# The supply from the top's worst drop in volts and in percent. The items print the drop to 0.1 mV,
# which moved the supply by 2 mV and the top's share at a partition by 0.3 points (run 21), so the
# report's unrounded figures are used.
def supply_volts():
    path = need(f"{setting('SIGNOFF_DIR', 'build/signoff')}/copp_top/report.json")
    figures = json.loads(Path(path).read_text())["figures"]
    if "ir_drop_mv" not in figures or "ir_drop_pct" not in figures or not figures["ir_drop_pct"]:
        raise ValueError(f"{path} has no ir_drop_mv and ir_drop_pct figures")
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0 / 1000.0


def ir_drop():
    own = {level: signoff_drops(level) for level in LEVELS}
    folder = Path(setting("SIGNOFF_DIR", "build/signoff")) / "copp_top" / "ir"
    supply = supply_volts()
    for net, (top_pct, top_mv) in sorted(own["copp_top"].items()):
        with open(need(folder / f"{net}.voltage.csv")) as stream:
            rows = [row for row in csv.DictReader(stream)]
        voltages = [float(row["Voltage"]) for row in rows]
        nominal = supply if sum(voltages) / len(voltages) > supply / 2 else 0.0
        for partition in PARTITIONS:
            level = "copp_agg" if partition == "u_agg" else "copp_slice"
            at_partition = [abs(float(row["Voltage"]) - nominal) for row in rows
                            if row["Instance"].replace("\\", "") == partition]
            if not at_partition or net not in own[level]:
                raise ValueError(f"no {net} drop for {partition}")
            top_share = 100.0 * max(at_partition) / supply
            total = own[level][net][0] + top_share
            judge(f"ir_drop_{partition}_{net}", total <= 3.0,
                  f"{own[level][net][0]:.2f}% in {level} + {top_share:.2f}% at the top = {total:.2f}% against 3%")


for level in UTILIZATION:
    run(f"utilization_{level}", lambda level=level: utilization(level))
run("channel_width", channels)
for level in LEVELS:
    run(f"slvt_{level}", lambda level=level: slvt(level))
run("hold_buffers", hold_buffers)
run("slice_to_aggregate", slice_to_aggregate)
run("tap_spread", taps)
run("ir_drop", ir_drop)

failed = [name for name, passed in results if not passed]
print(f"targets: {len(results) - len(failed)} of {len(results)} pass")
print(f"targets {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
