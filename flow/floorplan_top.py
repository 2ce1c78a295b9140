# Top floorplan: the L outline, partitions from their abstracts, FIFO macro, stations, pins, rows and taps
import math
import re
import sys

import odb
from session import open_design

level = "copp_top"
build = f"build/{level}"

tech, design = open_design(netlist=f"{build}/1_synth.v", level=level,
                           settings=("flow/settings.tcl", "flow/settings_top.tcl"), threads=4)
tcl = design.evalTclString
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(tcl(f"set {name}"))


def um(value):
    return int(round(value * dbu))


def up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def size(master_name):
    master = db.findMaster(master_name)
    return master.getWidth() / dbu, master.getHeight() / dbu


# Outline
# The long arm holds the four slices in a row with the station band above them. The short arm rises
# from its west end and holds the register strip, the aggregate partition and the FIFO strip.
margin = setting("core_margin")
slice_width, slice_height = size("copp_slice")
agg_width, agg_height = size("copp_agg")
channel = setting("slice_channel")
band = setting("band_height")
# Partitions sit flush with the core's west edge, so no sliver of rows is left beside them. Below the
# slices a strip of rows holds the header pins' buffers.
# The slice pitch is one figure, so that every slice sees the same mesh and bump pattern. The
# aggregate partition starts on a multiple of 2.16 um, which is an even row and an M4 track. Off
# that grid its west and east M4 pins have no access point for the router.
slice_y = margin + setting("header_strip")
slice_pitch = up(slice_width + channel, 0.432)
slice_x = [2 * margin + index * slice_pitch for index in range(4)]
long_width = up(slice_x[3] + slice_width + 2 * margin, 0.432)
agg_y = up(slice_y + slice_height + band, 2.16)
long_height = agg_y
agg_x = up(margin + setting("strip_width(west)"), 0.432)
short_width = up(agg_x + agg_width + setting("strip_width(east)"), 0.432)
height = agg_y + agg_height + margin
die = [(0, 0), (long_width, 0), (long_width, long_height), (short_width, long_height), (short_width, height), (0, height)]
core = [(margin, margin), (long_width - margin, margin), (long_width - margin, long_height - margin),
        (short_width - margin, long_height - margin), (short_width - margin, height - margin), (margin, height - margin)]
print(f"floorplan: slices {slice_width:.3f} x {slice_height:.3f} um, aggregate {agg_width:.3f} x {agg_height:.3f} um")
print(f"floorplan: long arm {long_width:.3f} x {long_height:.3f} um, short arm {short_width:.3f} x {height - long_height:.3f} um")
area = long_width * long_height + short_width * (height - long_height)
print(f"floorplan: L of {area:.0f} um2 inside {long_width:.3f} x {height:.3f} um")
points = lambda corners: " ".join(f"{x:.3f} {y:.3f}" for x, y in corners)
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{{points(die)}}} -core_area {{{points(core)}}}")
tcl(f"source {tcl('set platform')}/openRoad/make_tracks.tcl")

# Notch
# It belongs to the CPU queue manager, so it gets no rows, cells or wires of ours.
notch = (um(short_width), um(long_height), um(long_width), um(height))
odb.dbBlockage_create(block, *notch)
for layer in db.getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *notch)
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() > notch[1] and box.xMax() > notch[0]:
        odb.dbRow_destroy(row)

# Partitions
# Slices share one abstract, so each is placed unmirrored and the header pins keep their order.
instances = {inst.getName(): inst for inst in block.getInsts()}
for index in range(4):
    inst = instances[f"u_slice{index}"]
    inst.setOrient("R0")
    inst.setLocation(um(slice_x[index]), um(slice_y))
    inst.setPlacementStatus("FIRM")
agg = instances["u_agg"]
agg.setOrient("R0")
agg.setLocation(um(agg_x), um(agg_y))
agg.setPlacementStatus("FIRM")

# Descriptor FIFO memory on the east side of its strip, pins facing the aggregate partition
fifo = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64")
fifo_width, fifo_height = size("fakeregfile_64x64")
fifo_x = math.floor((short_width - margin - fifo_width - margin) / 0.054) * 0.054 + margin
fifo_y = math.floor((agg_y + (agg_height - fifo_height) / 2) / 0.048) * 0.048
fifo.setOrient("R0")
fifo.setLocation(um(fifo_x), um(fifo_y))
fifo.setPlacementStatus("FIRM")
keepout = setting("macro_keepout")
halo = setting("macro_halo")
box = fifo.getBBox()
odb.dbBlockage_create(block, box.xMin() - um(keepout), box.yMin(), box.xMin() - um(halo + 0.162), box.yMax())

# Macro legality
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
core_box = block.getCoreArea()
for index, first in enumerate(macros):
    a = first.getBBox()
    if a.xMin() < core_box.xMin() or a.yMin() < core_box.yMin() or a.xMax() > core_box.xMax() or a.yMax() > core_box.yMax():
        sys.exit(f"floorplan: {first.getName()} lies outside the core")
    if a.xMax() > notch[0] and a.yMax() > notch[1]:
        sys.exit(f"floorplan: {first.getName()} reaches into the notch")
    for second in macros[index + 1:]:
        b = second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            sys.exit(f"floorplan: {first.getName()} overlaps {second.getName()}")

# Rows and taps
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width {tcl('set min_row_um')}")
tcl(
    f"tapcell -distance {tcl('set tap_distance')} -tapcell_master TAPCELL_ASAP7_75t_L"
    f" -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x {halo} -halo_width_y {halo}"
)

# Stations
# Each station is found by its connections. The flops on a slice's own pins form its near station,
# the flops that feed or take from those form the middle one, and the rest of the flops on the
# aggregate partition's pins form its station. A slice's two stations stand at a third and two thirds
# of its request path, from the middle of the slice's north pins to the aggregate partition's pins for
# that slice, so the three hops are even.
band_low, band_high = slice_y + slice_height + 0.54, long_height - margin
station_clearance = 4.0


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def neighbours(insts, depth=2):
    # Flops reached from these instances directly or through an inverter or buffer, such as the inverter
    # behind each QN. Through other gates the search runs into the configuration read mux and the FIFO's
    # level logic. Each flop is returned with the pin of these instances that it was reached from.
    found = {}
    frontier = [(inst, None) for inst in insts]
    seen = {inst.getName() for inst in insts}
    for _ in range(depth):
        following = []
        for inst, origin in frontier:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or net.getName() in ("clk", "scan_en"):
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    name = neighbour.getName()
                    if name in seen or neighbour.getMaster().isBlock():
                        continue
                    seen.add(name)
                    if is_flop(neighbour):
                        found[name] = origin or iterm
                    elif neighbour.getMaster().getName().startswith(("INV", "BUF")):
                        following.append((neighbour, origin or iterm))
        frontier = following
    return found


def scan_width(inst):
    # Each flop gets the room of the strongest scan flop, because the scan swap and then repair may
    # resize it in place.
    found = re.match(r"^DFF([HL])QNx\d_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if not found:
        return inst.getMaster().getWidth()
    edge, flavor = found.groups()
    return db.findMaster(f"SDF{edge}x4_ASAP7_75t_{flavor}").getWidth()


def half_width(members):
    # A station's box is about three times the area of its flops, over the band's height.
    area = sum(scan_width(instances[member]) for member in members) / dbu * 0.27
    return max(10.0, 1.5 * area / (band_high - band_low))


def fix(inst, row, x):
    width = scan_width(inst)
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    occupied.setdefault(row.getBBox().yMin(), []).append((x, x + width))


def place_station(name, centre, members):
    # Flops fill the free sites of the band's rows from the bottom up inside the box, and are fixed so
    # that the placer works around them.
    if not members:
        sys.exit(f"floorplan: no flops for {name}")
    half = half_width(members)
    x_low = max(margin, centre - half)
    x_high = min(long_width - margin, x_low + 2 * half)
    x_low = x_high - 2 * half
    site = um(0.054)
    rows = sorted((row for row in block.getRows()
                   if row.getBBox().yMin() >= um(band_low) and row.getBBox().yMax() <= um(band_high)
                   and row.getBBox().xMax() > um(x_low) and row.getBBox().xMin() < um(x_high)),
                  key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
    pending = sorted(members)
    for row in rows:
        box = row.getBBox()
        x = max(box.xMin(), block.getCoreArea().xMin() + math.ceil((um(x_low) - block.getCoreArea().xMin()) / site) * site)
        while pending and x < min(box.xMax(), um(x_high)):
            inst = instances[pending[0]]
            width = scan_width(inst)
            blocked = next((used for used in occupied.get(box.yMin(), []) if used[0] < x + width and x < used[1]), None)
            if blocked:
                x = box.xMin() + math.ceil((blocked[1] - box.xMin()) / site) * site
                continue
            if x + width > min(box.xMax(), um(x_high)):
                break
            fix(inst, row, x)
            pending.pop(0)
            x += width
    if pending:
        sys.exit(f"floorplan: {len(pending)} flops of {name} do not fit its box")
    stations[name] = ((x_low + x_high) / 2, (band_low + band_high) / 2)
    prefixes = sorted({member.split(".")[0].split("[")[0].rsplit("_reg", 1)[0][:24] for member in members})
    print(f"floorplan: {name} holds {' '.join(prefixes[:12])}")
    print(f"floorplan: {name} places {len(members)} flops in x {x_low:.1f} to {x_high:.1f}")


def place_beside(inst, pin_x, pin_y, x_low, x_high):
    # The free site nearest the pin within the span, in the rows within 10 um of the pin's height
    width = scan_width(inst)
    site = um(0.054)
    best = None
    for row in block.getRows():
        box = row.getBBox()
        low, high = max(box.xMin(), um(x_low)), min(box.xMax(), um(x_high))
        rise = abs((box.yMin() + box.yMax()) / 2 - um(pin_y))
        if high - low < width or rise > um(10):
            continue
        start = box.xMin() + round((min(max(um(pin_x) - width // 2, low), high - width) - box.xMin()) / site) * site
        for step in range(0, (high - low) // site + 1):
            spot = next((x for x in (start - step * site, start + step * site) if low <= x and x + width <= high
                         and not any(used[0] < x + width and x < used[1] for used in occupied.get(box.yMin(), []))),
                        None)
            if spot is not None:
                distance = abs(spot + width // 2 - um(pin_x)) + rise
                if best is None or distance < best[0]:
                    best = (distance, row, spot)
                break
    if best is None:
        sys.exit(f"floorplan: no free site beside the pin of {inst.getName()}")
    fix(inst, best[1], best[2])


occupied = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("TAPCELL") and inst.isPlaced():
        box = inst.getBBox()
        occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
stations = {}
near = {}
for index in range(4):
    # A flop that two stations share, such as a merged configuration stage, stays with the first.
    near[index] = set(neighbours([instances[f"u_slice{index}"]])) - set().union(*near.values())
taken = set().union(*near.values())
middle = {}
for index in range(4):
    middle[index] = set(neighbours([instances[name] for name in near[index]])) - taken
    taken |= middle[index]


def mean_x(iterms):
    return sum((iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in iterms) / len(iterms) / dbu


# Slice stations
# Where two stations would overlap on the band, both move apart by the same amount, so that the band is
# never two stations deep. Overlapping stations had crowded the band and detoured its nets by up to
# five times their length.
wanted = {}
halves = {}
for index in range(4):
    slice_pins = [iterm for iterm in instances[f"u_slice{index}"].getITerms()
                  if iterm.getNet() is not None and iterm.getMTerm().getName().startswith(("req_", "cfg_", "ts", "rst_n"))]
    requests = range(50 * index, 50 * index + 50)
    agg_pins = [agg.findITerm(f"req_data[{bit}]") for bit in requests] + [agg.findITerm(f"req_valid[{index}]")]
    start, end = mean_x(slice_pins), mean_x(agg_pins)
    for part, members, share in (("near", near[index], 1 / 3), ("middle", middle[index], 2 / 3)):
        name = f"station_s{index}_{part}"
        wanted[name] = start + (end - start) * share
        halves[name] = half_width(members)
centres = dict(wanted)
order = sorted(centres, key=centres.get)
for _ in range(200):
    moved = False
    for first, second in zip(order, order[1:]):
        overlap = centres[first] + halves[first] + station_clearance - (centres[second] - halves[second])
        if overlap > 1e-3:
            centres[first] -= overlap / 2
            centres[second] += overlap / 2
            moved = True
    centres[order[0]] = max(centres[order[0]], margin + halves[order[0]])
    if not moved:
        break
for index in range(4):
    for part, members in (("near", near[index]), ("middle", middle[index])):
        name = f"station_s{index}_{part}"
        print(f"floorplan: {name} wanted at x {wanted[name]:.1f}, placed at x {centres[name]:.1f}")
        place_station(name, centres[name], members)

# Aggregate station
# Its flops serve the aggregate partition's configuration and timestamp pins on its west edge and its
# reset pin on its south edge, so each flop stands beside its own pin, in the register strip or in
# the band. Flops on its east edge belong to the FIFO and are left to the placer.
agg_box = agg.getBBox()
agg_station = {member: iterm for member, iterm in neighbours([agg]).items() if member not in taken}
left = []
for member, iterm in sorted(agg_station.items()):
    pin = iterm.getBBox()
    pin_x, pin_y = (pin.xMin() + pin.xMax()) / 2 / dbu, (pin.yMin() + pin.yMax()) / 2 / dbu
    if pin.xMin() <= agg_box.xMin():
        place_beside(instances[member], agg_box.xMin() / dbu, pin_y, margin, agg_box.xMin() / dbu)
    elif pin.yMin() <= agg_box.yMin():
        place_beside(instances[member], pin_x, band_high, margin, short_width)
    else:
        left.append(member)
stations["station_agg"] = (agg_box.xMin() / dbu, (agg_box.yMin() + agg_box.yMax()) / 2 / dbu)
print(f"floorplan: station_agg places {len(agg_station) - len(left)} flops beside their pins, leaves {' '.join(left)}")

# Pins
# Each header pin stands straight below its slice pin, so the header nets run north on M5.
slice_master = db.findMaster("copp_slice")
for index in range(4):
    for mterm in slice_master.getMTerms():
        name = mterm.getName()
        if not name.startswith("hdr_"):
            continue
        pin_box = mterm.getBBox()
        x = slice_x[index] + (pin_box.xMin() + pin_box.xMax()) / 2 / dbu
        top_name = f"hdr{index}_{name[4:]}"
        tcl(f"place_pin -pin_name {{{top_name}}} -layer M5 -location {{{x:.3f} 0.2}} -pin_size {{0.024 0.4}}")


def column(names, x, y_low, y_high, layer="M4"):
    step = (y_high - y_low) / len(names)
    for index, name in enumerate(names):
        y = up(y_low + (index + 0.5) * step - 0.012, 0.048) + 0.012
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{0.4 0.024}}")


def bus(name):
    found = sorted((term.getName() for term in block.getBTerms() if term.getName().startswith(name + "[")),
                   key=lambda text: int(text[text.index("[") + 1:-1]))
    return found or [name]


# Register port, resets and the management clock on the west edge of the short arm
west = ["mgmt_clk", "mgmt_rst_n", "rst_n", "reg_req", "reg_write", "reg_ack"]
west += bus("reg_addr") + bus("reg_wdata") + bus("reg_rdata")
column(west, 0.2, agg_y + 2, height - 2)

# Scan
# The port budgets hold the scan ports to 470 ps in and 410 ps out in func like every other core port,
# so each partition's chains leave beside it. Slice 3 takes the east edge at the band's height, and
# slices 1 and 2 the south edge in the channel east of their header pins. Slice 0, the aggregate
# partition and the top's own chains take the west edge at the band's height, and so does scan_en,
# whose loads lie along the band. The notch edges are left to the descriptors and clk.
def scan_ports(inst):
    names = {term.getName() for iterm in inst.getITerms() if iterm.getNet() is not None
             and iterm.getMTerm().getName().startswith(("scan_in", "scan_out")) for term in iterm.getNet().getBTerms()}
    return [name for name in bus("scan_in") + bus("scan_out") if name in names]


def row(names, y, x_low, x_high, layer="M5"):
    step = (x_high - x_low) / len(names)
    for index, name in enumerate(names):
        x = up(x_low + (index + 0.5) * step - 0.012, 0.048) + 0.012
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{0.024 0.4}}")


column(scan_ports(instances["u_slice3"]), long_width - 0.2, band_low, band_high)
for index in (1, 2):
    row(scan_ports(instances[f"u_slice{index}"]), 0.2, slice_x[index] + slice_width + 1, slice_x[index + 1] - 1)
elsewhere = {name for index in (1, 2, 3) for name in scan_ports(instances[f"u_slice{index}"])}
column([name for name in ["scan_en"] + bus("scan_in") + bus("scan_out") if name not in elsewhere], 0.2,
       slice_y + slice_height, agg_y + 1.5)

# Descriptors on the notch edge, below and above the FIFO memory
descriptor = ["desc_valid", "desc_ready"] + bus("desc_data")
half = len(descriptor) // 2
column(descriptor[:half], short_width - 0.2, agg_y + 1, fifo_y - 1)
column(descriptor[half:], short_width - 0.2, fifo_y + fifo_height + 1, height - 2)

# Clock root
# The core clock enters on the notch's south edge at the point that balances the farthest taps. The
# taps are estimated here from the partitions' clock pins, the stations and the middles of the two
# strips. The H-tree script finds the real ones after placement and reports how far they moved.
def pin_centre(inst, pin_name):
    box = inst.getMaster().findMTerm(pin_name).getBBox()
    x, y = inst.getLocation()
    return (x + (box.xMin() + box.xMax()) / 2) / dbu, (y + (box.yMin() + box.yMax()) / 2) / dbu


taps = [pin_centre(instances[f"u_slice{index}"], "clk") for index in range(4)] + [pin_centre(agg, "clk")]
taps += list(stations.values())
taps += [((margin + agg_x) / 2, agg_y + agg_height / 2), ((agg_x + agg_width + short_width) / 2, agg_y + agg_height / 2)]
east_reach = max(x + abs(y - long_height) for x, y in taps)
west_reach = min(x - abs(y - long_height) for x, y in taps)
balance_x = max(short_width + 2.0, (east_reach + west_reach) / 2)
clock_x = up(balance_x, 0.048) + 0.012
print(f"floorplan: clock root at x {clock_x:.3f} um, {east_reach - clock_x:.1f} um to the farthest tap")
tcl(f"place_pin -pin_name clk -layer M5 -location {{{clock_x:.3f} {long_height - 0.2:.3f}}} -pin_size {{0.024 0.4}}")

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    sys.exit(f"floorplan: pins without a place: {' '.join(unplaced[:10])}")

design.writeDb(f"{build}/2_floorplan.odb")
