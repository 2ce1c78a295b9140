# Routing guides of the H-tree trunks on M6 and M7, in place of the global router's
#
# The global router gives the trunk nets no priority, and around the station band it detoured them up
# to 2.5 times their length over M2 to M5, which spread the tap arrivals by 60 to 190 ps. Each trunk
# net therefore gets its own guide: M7 down from its driver into the free M6 above a partition, M6
# along its own row, and M7 back up to its load. The rows are chosen so that every tap's branch and
# pad runs add up to the same length.
import os

import odb
from session import open_design

build = "build/copp_top"
database = os.environ.get("DB", f"{build}/6_1_groute.odb")

tech, design = open_design(database, threads=4)
block = design.getBlock()
tech_db = design.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
grid_x.append(die.xMax())
grid_y.append(die.yMax())
layers = [tech_db.findLayer(f"M{index}") for index in range(1, 8)]
m6, m7 = layers[5], layers[6]


def cell_index(lines, value):
    # The gcell that holds a coordinate
    low, high = 0, len(lines) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


def box(column_low, row_low, column_high, row_high):
    return odb.Rect(grid_x[min(column_low, column_high)], grid_y[min(row_low, row_high)],
                    grid_x[max(column_low, column_high) + 1], grid_y[max(row_low, row_high) + 1])


def pin_cell(iterm):
    rect = iterm.getBBox()
    return cell_index(grid_x, (rect.xMin() + rect.xMax()) // 2), cell_index(grid_y, (rect.yMin() + rect.yMax()) // 2)


def stack(net, column, row, top):
    # Vias from M1 up to the given layer in one gcell
    for index in range(top):
        guide = odb.dbGuide.create(net, layers[index], layers[index + 1], box(column, row, column, row), False)
        if index == 0:
            guide.setIsConnectedToTerm(True)


def ends(net):
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    load = next(iterm for iterm in net.getITerms() if iterm.isInputSignal())
    return pin_cell(driver), pin_cell(load)


def length(net_ends, run_row):
    (driver_column, driver_row), (load_column, load_row) = net_ends
    return (abs(grid_x[driver_column] - grid_x[load_column]) + abs(grid_y[driver_row] - grid_y[run_row])
            + abs(grid_y[load_row] - grid_y[run_row])) / dbu


def route(net, run_row):
    (driver_column, driver_row), (load_column, load_row) = ends(net)
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    stack(net, driver_column, driver_row, 6)
    odb.dbGuide.create(net, m7, m7, box(driver_column, driver_row, driver_column, run_row), False)
    odb.dbGuide.create(net, m6, m7, box(driver_column, run_row, driver_column, run_row), False)
    odb.dbGuide.create(net, m6, m6, box(driver_column, run_row, load_column, run_row), False)
    odb.dbGuide.create(net, m6, m7, box(load_column, run_row, load_column, run_row), False)
    odb.dbGuide.create(net, m7, m7, box(load_column, run_row, load_column, load_row), False)
    stack(net, load_column, load_row, 6)


# Trunk nets by tap
taps = sorted(inst.getName()[len("htree_tap_"):] for inst in block.getInsts() if inst.getName().startswith("htree_tap_"))
nets = {tap: (block.findNet(f"clk_branch_{tap}"), block.findNet(f"clk_pad_{tap}")) for tap in taps}
net_ends = {tap: (ends(branch), ends(pad)) for tap, (branch, pad) in nets.items()}

# Rows
# The runs lie in gcell rows below the slices' north edge, where M6 is free, one row a net. Each tap
# takes the pair of rows whose branch and pad runs together come nearest a common length, and that
# length grows from the longest tap's until every tap meets it.
# A net with both ends in the short arm, above the aggregate partition's south edge, runs there
# directly in its own rows over the partition, and takes none of the rows below the slices.
slice_top = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "copp_slice")
first_row = cell_index(grid_y, slice_top) - 2
arm_row = cell_index(grid_y, block.findInst("u_agg").getBBox().yMin())


def own_row(ends_pair):
    (driver_column, driver_row), (load_column, load_row) = ends_pair
    return load_row if min(driver_row, load_row) >= arm_row else None


def rows_for(ends_pair, free):
    return [own_row(ends_pair)] if own_row(ends_pair) is not None else free


shortest = {tap: length(branch, own_row(branch) or first_row) + length(pad, own_row(pad) or first_row)
            for tap, (branch, pad) in net_ends.items()}


def assign(target):
    # Rows for every tap at this common length, the taps with the least room first
    free = [first_row - index for index in range(4 * len(taps))]
    chosen = {}
    for tap in sorted(taps, key=lambda name: -shortest[name]):
        branch_ends, pad_ends = net_ends[tap]
        pairs = ((branch_row, pad_row) for branch_row in rows_for(branch_ends, free) for pad_row in rows_for(pad_ends, free)
                 if branch_row != pad_row or own_row(branch_ends) is not None)
        chosen[tap] = min(pairs, key=lambda pair: (round(abs(length(branch_ends, pair[0]) + length(pad_ends, pair[1]) - target), 1),
                                                   -pair[0] - pair[1]))
        for row, ends_pair in zip(chosen[tap], (branch_ends, pad_ends)):
            if own_row(ends_pair) is None:
                free.remove(row)
    runs = [length(net_ends[tap][0], rows[0]) + length(net_ends[tap][1], rows[1]) for tap, rows in chosen.items()]
    return max(runs) - min(runs), chosen


target = max(shortest.values())
spread, chosen = assign(target)
while spread > 1.5 and target < max(shortest.values()) + 60:
    target += 1.0
    spread, chosen = assign(target)
report = []
for tap in taps:
    branch_row, pad_row = chosen[tap]
    route(nets[tap][0], branch_row)
    route(nets[tap][1], pad_row)
    branch, pad = length(net_ends[tap][0], branch_row), length(net_ends[tap][1], pad_row)
    report.append(branch + pad)
    print(f"trunks: {tap:>10} branch {branch:6.1f} um  pad {pad:6.1f} um  run {branch + pad:6.1f} um")
print(f"trunks: {len(taps)} taps, runs from {min(report):.1f} to {max(report):.1f} um against {target:.1f} um")
design.writeDb(database)
