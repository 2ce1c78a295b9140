# Layout picture of the routed top with its partitions, memories and clock tree
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

level = "copp_top"
build = f"build/{level}"
picture = f"{build}/7_eco_overview.png"
partitions = ("copp_slice", "copp_agg")
htree_net = re.compile(r"clk_(root|branch|pad|tap|comp|free|delay)(_|$)")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box(rect):
    return db.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


top = load(f"{build}/7_eco.odb")
micron = top.getDefUnits()
layout = db.Layout()
layout.dbu = 1 / micron
cell = layout.create_cell(level)
layer_names = ("die", "copp_slice", "copp_agg", "memory", "spare", "clock", "htree", "tap", "text")
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}


def diamond(centre, radius):
    corners = ((-radius, 0), (0, radius), (radius, 0), (0, -radius))
    return db.Polygon([db.Point(centre.x + dx * micron, centre.y + dy * micron) for dx, dy in corners])


def add_text(string, height, anchor, align="center"):
    text = db.Text(string, db.Trans(anchor))
    text.size = round(height * micron)
    alignments = {"center": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight}
    text.halign = alignments[align]
    text.valign = db.VAlign.VAlignCenter
    cell.shapes(layers["text"]).insert(text)


# Outline
outline = db.Polygon([db.Point(point.getX(), point.getY()) for point in top.getDieAreaPolygon().getPoints()])
cell.shapes(layers["die"]).insert(outline)
die = outline.bbox()

# Partitions with the memories and spare cells from their own routed databases, and the top's own
memories = {}
partition_spares = {}
for partition in partitions:
    insts = load(f"build/{partition}/7_eco.odb").getInsts()
    memories[partition] = [box(inst.getBBox()) for inst in insts if inst.getMaster().isBlock()]
    partition_spares[partition] = [box(inst.getBBox()) for inst in insts if inst.getName().startswith("spare_")]
spares = db.Region()
orientations = {"R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
                "MX": db.Trans.M0, "MXR90": db.Trans.M45, "MY": db.Trans.M90, "MYR90": db.Trans.M135}
taps = []
for inst in top.getInsts():
    master = inst.getMaster().getName()
    if master in partitions:
        footprint = box(inst.getBBox())
        cell.shapes(layers[master]).insert(footprint)
        x, y = inst.getTransform().getOffset()
        placement = db.Trans(orientations[inst.getOrient()], x, y)
        for memory in memories[master]:
            cell.shapes(layers["memory"]).insert(placement * memory)
        for spare in partition_spares[master]:
            spares.insert(placement * spare)
        add_text(inst.getName(), 10, footprint.center())
    elif inst.getMaster().isBlock():
        cell.shapes(layers["memory"]).insert(box(inst.getBBox()))
    elif inst.getName().startswith("htree_tap_"):
        taps.append(box(inst.getBBox()).center())
    elif inst.getName().startswith("spare_"):
        spares.insert(box(inst.getBBox()))

# Spare cells
# A group's cells are drawn grown by 1 um, so that each group shows as one spot.
cell.shapes(layers["spare"]).insert(spares.sized(1.0 * micron))
print(f"picture: {spares.count()} spare cells")
if spares.is_empty():
    sys.exit(f"picture: no spare cell found in {build}/7_eco.odb or the partitions' databases")

# Clock wires
# The wires are drawn wider than routed, because a 0.1 um wire is well under a pixel here.
wires = {"htree": db.Region(), "clock": db.Region()}
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in top.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    kind = "htree" if htree_net.match(net.getName()) else "clock"
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                wires[kind].insert(box(segment.shape.getBox()))
cell.shapes(layers["clock"]).insert(wires["clock"].sized(0.4 * micron))
cell.shapes(layers["htree"]).insert(wires["htree"].sized(0.6 * micron))
for centre in taps:
    cell.shapes(layers["tap"]).insert(diamond(centre, 4))
print(f"picture: {len(taps)} tap buffers, {wires['htree'].count()} H-tree wires and {wires['clock'].count()} others")
if not taps or wires["htree"].is_empty():
    sys.exit(f"picture: no routed H-tree or tap buffer found in {build}/7_eco.odb")

# Notch, scale bar, die size and legend
notch = db.Region(die) - db.Region(outline)
add_text("notch (CPU queue manager)", 10, notch.bbox().center())

row = die.bottom - 9 * micron
bar = 50 * micron
cell.shapes(layers["text"]).insert(db.Box(die.left, row - micron, die.left + bar, row + micron))
add_text("50 um", 9, db.Point(die.left + bar + 4 * micron, row), "left")
add_text(f"die {die.width() / micron:.1f} x {die.height() / micron:.1f} um", 9, db.Point(die.right, row), "right")

row -= 14 * micron
legend = (("htree", "H-tree"), ("tap", "tap buffer"), ("clock", "other clocks"), ("memory", "memory"),
          ("spare", "spare cells"))
for column, (name, meaning) in enumerate(legend):
    swatch = db.Point(die.left + column * die.width() // len(legend) + 4 * micron, row)
    if name == "tap":
        cell.shapes(layers[name]).insert(diamond(swatch, 4))
    else:
        cell.shapes(layers[name]).insert(db.Box(swatch, swatch).enlarged(4 * micron, 3 * micron))
    add_text(meaning, 8, db.Point(swatch.x + 8 * micron, row), "left")

# Rendering
# Later entries in the layer list are drawn over earlier ones.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0xd6d6d0, "copp_slice": 0x9db2c8, "copp_agg": 0xa7c2a0, "memory": 0x5f5a52, "spare": 0x7b3294,
           "clock": 0xf2a65a, "htree": 0xd7191c, "tap": 0x1a1a1a, "text": 0x202020}
for name in layer_names:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    # KLayout marks every text origin with a dot in the frame width, and width 0 leaves it out.
    if name == "text":
        properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = db.Box(die.left, row - 6 * micron, die.right, die.top).enlarged(5 * micron, 4 * micron).to_dtype(layout.dbu)

# Lines of 6 pixels at threefold oversampling give the stroke font a 2-pixel line.
width = 1000
view.save_image_with_options(picture, width, round(width * frame.height() / frame.width()), 6, 3, 0, frame, False)
print(f"picture: {picture}")
