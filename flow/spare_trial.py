# Spare cell trial: a metal-only logic change on a scratch copy of the routed slice
import itertools
import re
import sys
import time

import odb
from openroad import Design, Tech

trial = "build/trial"
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
# The trial runs beside other builds, on four threads.
tcl("source flow/settings.tcl; set pnr_threads 4; set corners {slow fast}; source flow/corners.tcl")
threads = int(tcl("set pnr_threads"))
tcl(f"set level copp_slice; read_db {trial}/start.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(text):
    print(f"trial: ERROR {text}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def output_net(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    fail(f"{name} drives no net")


def slack_summary(label):
    for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
        worst = float(tcl(f"sta::worst_slack -corner {corner} -{side}"))
        total = float(tcl(f"sta::total_negative_slack -corner {corner} -{side}"))
        print(f"trial: {label} {corner} {check} wns {worst:.2f} ps tns {total:.2f} ps")


# Timing before the edit
tcl(f"foreach corner $corners {{read_spef -corner $corner {trial}/start.spef}}")
tcl("set ::clock_tree_built 1; source flow/timing_setup.tcl; set_propagated_clock [all_clocks]")
slack_summary("before")

# Signals of the change
# Three bits of the meter's conform counter, taken at their registers' QN nets. The first one chooses
# the spare group.
select_register = "u_meter.conformed_q\\[22\\]_reg"
data_registers = ["u_meter.conformed_q\\[23\\]_reg", "u_meter.conformed_q\\[26\\]_reg"]
existing = {"select": output_net(select_register),
            "first": output_net(data_registers[0]),
            "second": output_net(data_registers[1])}
anchor = centre(block.findInst(select_register))

# Nearest spare group
# A group counts only while every cell that the change takes is still on its tie net.
taken = ["buffer", "inverter0", "mux2", "nor2", "xor2", "nand2", "aoi21", "flop"]
groups = []
for inst in block.getInsts():
    name = inst.getName()
    if not (name.startswith("spare_") and name.endswith("_tielow")):
        continue
    group = name[len("spare_"):-len("_tielow")]
    low = inst.findITerm("L").getNet()
    cells = [block.findInst(f"spare_{group}_{kind}") for kind in taken]
    if any(cell is None for cell in cells):
        continue
    if all(iterm.getNet() is not None and iterm.getNet().getName() == low.getName()
           for cell in cells for iterm in cell.getITerms() if iterm.isInputSignal()):
        groups.append((distance(anchor, centre(inst)), group))
if not groups:
    fail("no spare group has every cell that the trial takes still tied")
gap, group = min(groups)
print(f"trial: group {group}, {gap:.2f} um from {select_register}")
low_net = block.findNet(f"spare_{group}_low")
flop = block.findInst(f"spare_{group}_flop")

# Nearest clock leaf to the spare flop
leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or not net.getName().startswith("clknet_leaf_"):
        continue
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            leaves.append((distance(centre(flop), centre(iterm.getInst())), net.getName()))
gap, leaf = min(leaves)
existing["leaf"] = block.findNet(leaf)
print(f"trial: clock leaf {leaf}, driver {gap:.2f} um from the spare flop")
for net in existing.values():
    if net.isDoNotTouch():
        fail(f"{net.getName()} is dont_touch")

# The change
# Each row names a spare, a pin and the net it moves to from the tie net or from nothing. In true
# polarity the flop takes q22 ? ~q23 : ~(q23 | q26).
edit = [
    ("buffer", "Y", "trial_select"),
    ("inverter0", "Y", "trial_select_n"),
    ("mux2", "Y", "trial_mux"),
    ("nor2", "Y", "trial_carry"),
    ("xor2", "Y", "trial_xor"),
    ("nand2", "Y", "trial_nand"),
    ("aoi21", "Y", "trial_watch"),
    ("buffer", "A", "select"),
    ("inverter0", "A", "trial_select"),
    ("mux2", "A1", "first"),
    ("mux2", "A2", "trial_select"),
    ("mux2", "B1", "second"),
    ("mux2", "B2", "trial_select_n"),
    ("nor2", "A", "trial_select"),
    ("nor2", "B", "first"),
    ("xor2", "A", "trial_mux"),
    ("xor2", "B", "trial_carry"),
    ("nand2", "A", "trial_xor"),
    ("nand2", "B", "second"),
    ("aoi21", "A1", "trial_nand"),
    ("aoi21", "A2", "trial_select"),
    ("aoi21", "B", "trial_carry"),
    ("flop", "D", "trial_watch"),
    ("flop", "CLK", "leaf"),
]

# Taps
# The global router follows the pin changes from here on. dont_touch comes off the taken cells and the
# tie net first, since OpenDB refuses to move a pin off a dont_touch net (ODB-0372), and goes back on
# once the pins are moved.
route_start = time.time()
tcl("global_route -start_incremental")
global_seconds = time.time() - route_start
kept = [cell for cell in (block.findInst(f"spare_{group}_{kind}") for kind in taken) if cell.isDoNotTouch()]
for item in kept + [low_net]:
    item.setDoNotTouch(False)
new_nets = {}
for kind, pin, name in edit:
    net = existing.get(name) or new_nets.get(name)
    if net is None:
        net = new_nets[name] = odb.dbNet_create(block, name)
    iterm = block.findInst(f"spare_{group}_{kind}").findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)
    print(f"trial: spare_{group}_{kind}/{pin} -> {net.getName()}")
for item in kept + [low_net]:
    item.setDoNotTouch(True)

# Function of the change
# The flop's D is evaluated through the Liberty functions of the spares behind it, for every value of
# the three counter bits (their QN nets carry the inverse), against the function intended.
def evaluate(net, values):
    if net.getName() in values:
        return values[net.getName()]
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    cell = driver.getInst()
    if not cell.getName().startswith(f"spare_{group}_"):
        fail(f"{net.getName()} of the change is driven by {cell.getName()}")
    function = tcl(f"[lindex [get_lib_pins */{cell.getMaster().getName()}/{driver.getMTerm().getName()}] 0] function")
    inputs = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values)
              for iterm in cell.getITerms() if iterm.isInputSignal()}
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"inputs[{match.group()!r}]", function)
    return eval(expression.replace("!", " not ").replace("*", " and ").replace("+", " or "), {"inputs": inputs})


wrong = []
for q22, q23, q26 in itertools.product((False, True), repeat=3):
    values = {existing["select"].getName(): not q22, existing["first"].getName(): not q23,
              existing["second"].getName(): not q26}
    if evaluate(flop.findITerm("D").getNet(), values) != ((not q23) if q22 else not (q23 or q26)):
        wrong.append((int(q22), int(q23), int(q26)))
if wrong:
    fail(f"the flop's D differs from q22 ? ~q23 : ~(q23 | q26) at (q22, q23, q26) = {wrong}")
print("trial: the flop's D is q22 ? ~q23 : ~(q23 | q26) for all 8 values of the three bits")

# Changed nets
# Only the nets whose pins changed lose their wires. The new nets have none.
touched = list(existing.values()) + [low_net]
for net in touched:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"trial: {len(touched)} nets unwired: {' '.join(net.getName() for net in touched)}")
print(f"trial: {len(new_nets)} new nets: {' '.join(new_nets)}")
route_start = time.time()
tcl("global_route -end_incremental")
global_seconds += time.time() - route_start

# Detailed route
# As in the routed ECO (flow/eco_steps.tcl), the router takes the unwired nets from their new guides
# and checks and repairs the kept wires around them, which can move neighbours and clock trunks but no
# cell. It needs about 12 GB on the slice. Routing the changed nets alone, with every other net held as
# a special net, took a minute and 4 GB, but the router does not judge corner spacing against special
# nets' shapes, and sign-off's routing check found a new via 2 nm corner to corner from a held one.
def digest(net):
    wire = net.getWire()
    return None if wire is None else [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


changed_nets = touched + list(new_nets.values())
names = {net.getName() for net in changed_nets}
before = {net.getName(): digest(net) for net in block.getNets() if not net.isSpecial() and net.getName() not in names}
tcl("set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)")
route_start = time.time()
outcome = tcl(f"if {{[catch {{detailed_route -output_drc {trial}/spare_trial.drc.rpt -verbose 1}} message]}} "
              f"{{set message}} else {{drt::detailed_route_num_drvs}}")
detail_seconds = time.time() - route_start
rerouted = sorted(name for name, wires in before.items() if digest(block.findNet(name)) != wires)
unrouted = [net.getName() for net in changed_nets if net.getWire() is None]
print(f"trial: routing {global_seconds + detail_seconds:.1f} s on {threads} threads: incremental global route "
      f"{global_seconds:.1f} s, detailed route {detail_seconds:.1f} s, router's outcome {outcome}")
print(f"trial: {len(rerouted)} other nets rerouted by the router: {' '.join(rerouted[:40])}")
if outcome != "0" or unrouted:
    fail(f"router's outcome {outcome}, changed nets without wires {unrouted}")

# The trial's database, DEF and netlist, before extraction drops the router's patch shapes
tcl(f"write_db {trial}/spare_trial.odb; write_def {trial}/spare_trial.def; write_verilog {trial}/spare_trial.v")

# Timing after the edit
tcl("define_process_corner -ext_model_index 0 X")
tcl("extract_parasitics -ext_model_file $platform/rcx_patterns.rules")
tcl(f"write_spef {trial}/spare_trial.spef")
tcl(f"foreach corner $corners {{read_spef -corner $corner {trial}/spare_trial.spef}}")
slack_summary("after")
report = f"{trial}/spare_trial.timing.rpt"
tcl(f"report_checks -path_delay max -corner slow -to [get_pins {flop.getName()}/D] -digits 1 > {report}")
tcl(f"report_checks -path_delay min -corner fast -to [get_pins {flop.getName()}/D] -digits 1 >> {report}")
for name in [select_register] + data_registers:
    tcl(f"report_checks -path_delay max -corner slow -through [get_pins {{{name}/QN}}] -digits 1 >> {report}")
