# OpenROAD session with the flow's settings and cell libraries
from openroad import Design, Tech


def open_design(database=None, netlist=None, level=None, settings=("flow/settings.tcl",), threads=None):
    tech = Tech()
    design = Design(tech)
    setup = "; ".join(f"source {path}" for path in (*settings, "flow/libs.tcl"))
    if threads:
        setup += f"; set_thread_count {threads}"
    design.evalTclString(setup)
    if netlist:
        design.readVerilog(netlist)
        design.link(level)
    else:
        design.readDb(database)
    return tech, design
