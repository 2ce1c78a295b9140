# Spare cell trial, second pass: the changed nets and their neighbours, then the trial's views and timing
import sys

from held_route import digest, route_held, wire_shapes
from openroad import Design, Tech

trial = "build/trial"
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl; set pnr_threads 4; set corners {slow fast}; source flow/corners.tcl")
threads = int(tcl("set pnr_threads"))
tcl(f"set level copp_slice; read_db {trial}/spare_first.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{trial}/spare_first.nets") as stream:
    changed_nets = [block.findNet(name) for name in stream.read().split()]


def fail(text):
    print(f"trial: ERROR {text}")
    sys.exit(1)


# Neighbours
# The router does not judge a new wire against every rule of a held net's shapes: a new via on M3 of
# the first pass stood 2 nm corner to corner from a held net's via (sign-off's routing check,
# Corner_Spacing on M3). Every net with a shape within 0.1 um of a new wire is therefore routed again
# with the changed nets in a session of its own, as an ordinary net that the router checks and may
# repair. In the first pass's session the router kept its pin access of held pins and stopped on the
# neighbours' guides (DRT-0218).
margin = round(0.1 * dbu)
region = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
          for net in changed_nets for _, box in wire_shapes(net.getWire())]
bound = (min(box[0] for box in region), min(box[1] for box in region),
         max(box[2] for box in region), max(box[3] for box in region))


def overlaps(box, other):
    return box[0] <= other[2] and box[2] >= other[0] and box[1] <= other[3] and box[3] >= other[1]


names = {net.getName() for net in changed_nets}
neighbours = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in names or net.getWire() is None:
        continue
    if any(overlaps(box, bound) and any(overlaps(box, area) for area in region) for _, box in wire_shapes(net.getWire())):
        neighbours[net.getName()] = digest(net)

# Detailed route, second pass
tcl("set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)")
seconds, routing, outcome, held, changed = route_held(block, tcl, names | set(neighbours), f"{trial}/spare_trial.drc.rpt")
moved = [name for name, before in neighbours.items()
         if block.findNet(name).getWire() is None or digest(block.findNet(name)) != before]
unrouted = [net.getName() for net in changed_nets if net.getWire() is None]
print(f"trial: second pass {seconds:.1f} s on {threads} threads: detailed route {routing:.1f} s of the changed nets "
      f"and {len(neighbours)} neighbours with {held} nets held, router's outcome {outcome}")
print(f"trial: {len(changed)} held nets changed, {len(moved)} neighbours rerouted {sorted(moved)}, "
      f"{len(unrouted)} changed nets without wires")
if outcome != "0" or changed or unrouted:
    fail(f"router's outcome {outcome}, held nets changed {changed[:5]}, unrouted {unrouted}")

# The trial's database, DEF and netlist, before extraction drops the router's patch shapes
tcl(f"write_db {trial}/spare_trial.odb; write_def {trial}/spare_trial.def; write_verilog {trial}/spare_trial.v")

# Timing after the edit
tcl("set ::clock_tree_built 1; source flow/timing_setup.tcl; set_propagated_clock [all_clocks]")
tcl("define_process_corner -ext_model_index 0 X")
tcl("extract_parasitics -ext_model_file $platform/rcx_patterns.rules")
tcl(f"write_spef {trial}/spare_trial.spef")
tcl(f"foreach corner $corners {{read_spef -corner $corner {trial}/spare_trial.spef}}")
for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
    worst = float(tcl(f"sta::worst_slack -corner {corner} -{side}"))
    total = float(tcl(f"sta::total_negative_slack -corner {corner} -{side}"))
    print(f"trial: after {corner} {check} wns {worst:.2f} ps tns {total:.2f} ps")
flop = next(iterm.getInst().getName() for iterm in block.findNet("trial_watch").getITerms() if iterm.isInputSignal())
report = f"{trial}/spare_trial.timing.rpt"
tcl(f"report_checks -path_delay max -corner slow -to [get_pins {flop}/D] -digits 1 > {report}")
tcl(f"report_checks -path_delay min -corner fast -to [get_pins {flop}/D] -digits 1 >> {report}")
for net in changed_nets:
    if net.getSigType() == "CLOCK" or net.getName().startswith(("trial_", "spare_")):
        continue
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    pin = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
    tcl(f"report_checks -path_delay max -corner slow -through [get_pins {{{pin}}}] -digits 1 >> {report}")
