# Cell, flop, area and threshold-voltage counts of a netlist or a database
import glob
import os
import re
import sys

level = os.environ["LEVEL"]
source = os.environ["INPUT"]
report = os.environ["REPORT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) != "module":
                masters.append(found.group(1))
    return masters


def database_masters(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/settings.tcl; source flow/libs.tcl")
    design.readDb(path)
    return [inst.getMaster().getName() for inst in design.getBlock().getInsts()]


masters = database_masters(source) if source.endswith(".odb") else netlist_masters(source)
sizes = lef_sizes()
macro_names = {"fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "copp_slice", "copp_agg"}

cells = flops = taps = 0
area = 0.0
macros = {}
flavors = {"L": 0, "R": 0, "SL": 0}
for master in masters:
    if master in macro_names:
        macros[master] = macros.get(master, 0) + 1
        continue
    if master.startswith("TAPCELL"):
        taps += 1
        continue
    cells += 1
    area += sizes.get(master, 0.0)
    if master.startswith(("DFF", "SDF")):
        flops += 1
    flavor = master.rsplit("_", 1)[-1]
    flavors[flavor] = flavors.get(flavor, 0) + 1
macro_area = sum(sizes.get(name, 0.0) * count for name, count in macros.items())

lines = [
    f"level {level}",
    f"source {source}",
    f"cells {cells}",
    f"flops {flops}",
    f"cell_area_um2 {area:.1f}",
    f"taps {taps}",
    "macros " + " ".join(f"{name}={count}" for name, count in sorted(macros.items())),
    f"macro_area_um2 {macro_area:.1f}",
]
for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    count = flavors.get(flavor, 0)
    lines.append(f"vt_{label} {count} {100.0 * count / max(cells, 1):.1f}%")
slvt_share = 100.0 * flavors.get("SL", 0) / max(cells, 1)
lines.append(f"slvt_share_pct {slvt_share:.1f}")

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
with open(report, "w") as handle:
    handle.write(text)

# SLVT is held to 35% of the cells at every level.
if slvt_share > 35.0:
    sys.exit(f"cell_report: SLVT is {slvt_share:.1f}% of the cells, over 35%")
