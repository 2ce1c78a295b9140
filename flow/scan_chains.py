# Netlist steps shared by the scan stitching scripts
import odb


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    # Back from the clock pin through clock gates to the net of a clock port
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("ICG"):
            return None
        net = driver.getInst().findITerm("CLK").getNet()
    return net.getName() if net is not None else None


# SDFH has only QN, so each link takes the inverted output, which the chain's test inverts back.
def link_net(block, inst):
    output = inst.findITerm("QN")
    net = output.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_link_{inst.getName()}")
        output.connect(net)
    return net
