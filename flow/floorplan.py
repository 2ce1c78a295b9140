# Partition floorplan: outline, macros, keep-outs, pins, rows and taps
import math
import os
import sys

import odb
from session import open_design

level = os.environ["LEVEL"]
build = f"build/{level}"

tech, design = open_design(netlist=f"{build}/1_synth.v", level=level)
tcl = design.evalTclString
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return tcl(f"set {name}")


def um(value):
    return int(round(value * dbu))


def snap(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


# Measured synthesis area
cell_area = 0.0
flops = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    cell_area += master.getWidth() * master.getHeight() / dbu**2
    if master.getName().startswith(("DFF", "SDF")):
        flops += 1
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2 for inst in macros)

# Outline
# The core holds the final database, so scan, repair and the clock tree are allowed for before the target is applied.
utilization = float(setting(f"utilization({level})"))
aspect = float(setting(f"aspect({level})"))
min_height = float(setting(f"min_height({level})"))
margin = float(setting("core_margin"))
final_area = (cell_area + float(setting("scan_growth_um2")) * flops) * float(setting(f"repair_growth({level})")) + macro_area
core_area = final_area / utilization
core_height = max(math.sqrt(core_area * aspect), min_height)
core_height = max(round(core_height / 2.16), math.ceil(min_height / 2.16)) * 2.16
core_width = round(core_area / core_height / 0.432) * 0.432
print(f"floorplan: {cell_area:.1f} um2 of cells, {flops} flops, {macro_area:.1f} um2 of macros")
print(f"floorplan: final estimate {final_area:.1f} um2 at {100 * utilization:.0f}% gives core {core_width:.3f} x {core_height:.3f} um")
locked = tcl(f"if {{[info exists core_size({level})]}} {{set core_size({level})}}")
if locked:
    core_width, core_height = (float(value) for value in locked.split())
    print(f"floorplan: locked core {core_width:.3f} x {core_height:.3f} um, {final_area / (core_width * core_height):.1%} at the estimate")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
tcl(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}"
)
tcl(f"source {setting('platform')}/openRoad/make_tracks.tcl")

core = block.getCoreArea()
x_low, y_low = core.xMin() / dbu, core.yMin() / dbu
x_high, y_high = core.xMax() / dbu, core.yMax() / dbu


def macros_of(master):
    return sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getName())


def place_macro(inst, x, y, side):
    # Pins lie on the left edge in R0, so a macro on the west side is mirrored to face east.
    width = inst.getMaster().getWidth() / dbu
    if side == "east":
        x = x - width
    x = snap(x, 0.054, x_low)
    y = snap(y, 0.048)
    inst.setOrient("MY" if side == "west" else "R0")
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} {inst.getMaster().getName()} at ({x:.3f}, {y:.3f}) {inst.getOrient()}")


gap = float(setting("macro_column_gap"))
if level == "copp_slice":
    # One column on each side edge, stacked down from the north edge: register file, then hash SRAM.
    files = macros_of("fakeregfile_128x64")
    rams = macros_of("fakeram_256x64")
    for side, register_file, ram in (("west", files[0], rams[0]), ("east", files[1], rams[1])):
        edge = x_low if side == "west" else x_high
        file_height = register_file.getMaster().getHeight() / dbu
        ram_height = ram.getMaster().getHeight() / dbu
        place_macro(register_file, edge, y_high - file_height, side)
        file_bottom = register_file.getBBox().yMin() / dbu
        place_macro(ram, edge, file_bottom - gap - ram_height, side)
else:
    # Bucket pair stacked on the west edge beside the loop logic, drop counters on the east edge.
    buckets = macros_of("fakeregfile_64x64")
    drops = macros_of("fakeregfile_128x64")
    bucket_height = buckets[0].getMaster().getHeight() / dbu
    middle = (y_low + y_high) / 2
    place_macro(buckets[0], x_low, middle + gap / 2, "west")
    place_macro(buckets[1], x_low, middle - gap / 2 - bucket_height, "west")
    drop_height = drops[0].getMaster().getHeight() / dbu
    place_macro(drops[0], x_high, middle - drop_height / 2, "east")

# Macro legality
errors = []
for inst in macros:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        errors.append(f"{inst.getName()} lies outside the core")
    x, y = inst.getLocation()
    if (x - core.xMin()) % um(0.054) or y % um(0.048):
        errors.append(f"{inst.getName()} is off the site and M4 track grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            errors.append(f"{first.getName()} overlaps {second.getName()}")
if errors:
    for error in errors:
        print(f"floorplan: ERROR {error}")
    sys.exit(1)

# Keep-outs beside the pin edges
# The rows there start with an end cap, so the blockage begins just past it. Taps and end caps then stay
# legal in their rows while no logic can be placed within the keep-out. The blockages are removed for
# the hold buffers after the clock tree.
keepout = float(setting("macro_keepout"))
halo = float(setting("macro_halo"))
endcap = block.getDataBase().findMaster("TAPCELL_ASAP7_75t_L").getWidth() / dbu
start = halo + endcap + 0.054
for inst in macros:
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        odb.dbBlockage_create(block, box.xMax() + um(start), box.yMin(), box.xMax() + um(keepout), box.yMax())
    else:
        odb.dbBlockage_create(block, box.xMin() - um(keepout), box.yMin(), box.xMin() - um(start), box.yMax())

# Rows and taps
# Rows are cut around the macros and any piece too short for a tap and two end caps is dropped.
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width {setting('min_row_um')}")
tcl(
    f"tapcell -distance {setting('tap_distance')} -tapcell_master TAPCELL_ASAP7_75t_L"
    f" -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x {halo} -halo_width_y {halo}"
)

# Taps inside a keep-out are dropped; the end cap beside each one is the same tap cell.
blockages = [b.getBBox() for b in block.getBlockages()]
dropped = 0
for inst in list(block.getInsts()):
    if not inst.getName().startswith("TAP_"):
        continue
    box = inst.getBBox()
    if any(box.xMin() < b.xMax() and b.xMin() < box.xMax() and box.yMin() < b.yMax() and b.yMin() < box.yMax() for b in blockages):
        odb.dbInst_destroy(inst)
        dropped += 1
print(f"floorplan: {dropped} taps inside keep-outs dropped")

# Pins
# M5 tracks under the supply straps are skipped, so a pin never lands on a strap.
strap_pitch = float(setting("strap_pitch"))
strap_offset = float(setting("strap_offset"))
strap_band = 2 * float(setting("strap_width")) + float(setting("strap_spacing")) + 0.2


def free_m5(x):
    phase = (x - x_low - strap_offset + 0.1) % strap_pitch
    return phase > strap_band


def spread(names, low, high, edge):
    if not names:
        return
    if edge in ("south", "north"):
        tracks = [0.012 + 0.048 * k for k in range(math.ceil(low / 0.048), math.floor(high / 0.048))]
        tracks = [x for x in tracks if free_m5(x)]
    else:
        tracks = [0.012 + 0.048 * k for k in range(math.ceil(low / 0.048), math.floor(high / 0.048))]
    if len(tracks) < len(names):
        sys.exit(f"floorplan: {len(names)} pins do not fit the {edge} edge between {low:.1f} and {high:.1f} um")
    step = len(tracks) / len(names)
    for index, name in enumerate(names):
        position = tracks[int(index * step + step / 2)]
        # The location is the pin's centre, half its length in from the die edge.
        if edge == "south":
            location, layer, size = (position, 0.2), "M5", "0.024 0.4"
        elif edge == "north":
            location, layer, size = (position, die_height - 0.2), "M5", "0.024 0.4"
        elif edge == "west":
            location, layer, size = (0.2, position), "M4", "0.4 0.024"
        else:
            location, layer, size = (die_width - 0.2, position), "M4", "0.4 0.024"
        tcl(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size}}} -force_to_die_boundary"
        )


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def block_width(port):
    return len([term for term in block.getBTerms() if term.getName() == port or term.getName().startswith(port + "[")])


def ports(*names):
    found = []
    for name in names:
        width = block_width(name)
        if width == 0:
            sys.exit(f"floorplan: no port {name}")
        found += [name] if block.findBTerm(name) else bus(name, width)
    return found


def west_extent():
    return max([inst.getBBox().xMax() / dbu for inst in macros if inst.getOrient() == "MY" and inst.getBBox().yMax() / dbu > y_high - 1] + [x_low])


def east_extent():
    return min([inst.getBBox().xMin() / dbu for inst in macros if inst.getOrient() == "R0" and inst.getBBox().yMax() / dbu > y_high - 1] + [x_high])


middle_x = (x_low + x_high) / 2
if level == "copp_slice":
    # Header on the south edge in bit order, facing the pipeline below.
    spread(ports("hdr_valid", "hdr_last", "hdr_ready", "hdr_meta", "hdr_data"), x_low, x_high, "south")
    # The band side: clk at the middle, the stations' interfaces to either side.
    west_group = ports("req_valid", "req_data", "req_credit", "rst_n", "ts")
    east_group = ports("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_skip", "cfg_ack", "cfg_rdata",
                       "scan_en", "scan_in", "scan_out")
    spread(west_group, west_extent() + keepout, middle_x - 1.0, "north")
    spread(["clk"], middle_x - 0.5, middle_x + 0.5, "north")
    spread(east_group, middle_x + 1.0, east_extent() - keepout, "north")
else:
    # Requests and credits on the south edge facing the band, with clk at the middle.
    spread(ports("req_valid", "req_data", "rst_n"), x_low, middle_x - 1.0, "south")
    spread(["clk"], middle_x - 0.5, middle_x + 0.5, "south")
    spread(ports("req_credit", "scan_en", "scan_in", "scan_out"), middle_x + 1.0, x_high, "south")
    # Configuration and timestamp on the west edge, clear of the bucket pair.
    bucket_low = min(inst.getBBox().yMin() for inst in macros if inst.getOrient() == "MY") / dbu
    bucket_high = max(inst.getBBox().yMax() for inst in macros if inst.getOrient() == "MY") / dbu
    west = ports("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "ts")
    below = len(west) // 2
    spread(west[:below], y_low, bucket_low - 1.0, "west")
    spread(west[below:], bucket_high + 1.0, y_high, "west")
    # Descriptors and FIFO reads on the east edge, clear of the drop counter file.
    drop_low = min(inst.getBBox().yMin() for inst in macros if inst.getOrient() == "R0") / dbu
    drop_high = max(inst.getBBox().yMax() for inst in macros if inst.getOrient() == "R0") / dbu
    east = ports("desc_valid", "fifo_read", "desc_data")
    below = len(east) // 2
    spread(east[:below], y_low, drop_low - 1.0, "east")
    spread(east[below:], drop_high + 1.0, y_high, "east")

unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins() or term.getFirstPinPlacementStatus() == "NONE"]
if unplaced:
    sys.exit(f"floorplan: pins without a place: {' '.join(unplaced[:10])}")

design.writeDb(f"{build}/2_floorplan.odb")
