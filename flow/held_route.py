# Detailed route of a few nets on a routed database, with every other signal net held as it is
import time

import odb


# The detailed router takes every wired net as its own to rip up and repair, which moves neighbours
# and, on the whole slice, needs about 12 GB. Every other signal net is therefore made special for the
# detailed route, with its wires copied as special shapes, so that the router sees them as fixed
# obstacles and routes the named nets alone. Their wires and global routing guides are set aside
# meanwhile: the router deletes the wires of special nets, and stops on their guides (DRT-0218). The
# path iterator leaves out the router's patches (RECT), which are taken from the raw wire data,
# relative to the last point before them.
def raw_rects(wire):
    rects = []
    x = y = 0
    points = {}
    index, length = 0, wire.length()
    while index < length:
        opcode, data = wire.getOpcode(index) & 0x1F, wire.getData(index)
        if opcode == 4:
            x = data
        elif opcode == 5:
            y = data
        elif opcode in (1, 2, 13):
            x, y = points.get(data, (x, y))
        elif opcode == 14:
            deltas = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            rects.append((x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))
            index += 3
        points[index] = (x, y)
        index += 1
    return rects


def wire_shapes(wire):
    shapes = []
    iterator, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                box = shape.shape.getBox()
                shapes.append((shape.shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = iter(raw_rects(wire))
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.RECT:
            shapes.append((decoder.getLayer(), next(rects)))
    return shapes


def digest(net):
    wire = net.getWire()
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def take_guides(net):
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
    net.clearGuides()
    return guides


def put_guides(net, guides):
    for layer, via_layer, box, congested, connected, jumper in reversed(guides):
        guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsConnectedToTerm(connected)
        guide.setIsJumper(jumper)


# Routes the named nets and gives the seconds in all and in the router, the router's violations or its
# error, the number of held nets and those of them whose wires came back changed. The access points that
# the database stores are cleared first: with them, the router crashed while writing its new ones back
# (signal 11 in dbITerm::setAccessPoint). It computes them again.
def route_held(block, tcl, names, report):
    started = time.time()
    held, wires, guides, before = [], {}, {}, {}
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in names:
            continue
        held.append(net)
        guides[name] = take_guides(net)
        wire = net.getWire()
        if wire is not None:
            before[name] = digest(net)
            special = odb.dbSWire_create(net, "ROUTED")
            for layer, box in wire_shapes(wire):
                odb.dbSBox_create(special, layer, *box, "NONE")
            wire.detach()
            wires[name] = wire
        net.setSpecial()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)

    routing = time.time()
    outcome = tcl(f"if {{[catch {{detailed_route -output_drc {report} -verbose 1}} message]}} "
                  f"{{set message}} else {{drt::detailed_route_num_drvs}}")
    routing = time.time() - routing

    for net in held:
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        if net.getName() in wires:
            wires[net.getName()].attach(net)
        put_guides(net, guides[net.getName()])
    changed = [net.getName() for net in held if net.getName() in before
               and (net.getWire() is None or digest(net) != before[net.getName()])]
    return time.time() - started, routing, outcome, len(held), changed
