"""Top SPEF from the global-route and placement estimates, in the form of the extracted files.

flow/groute_spef_top.tcl writes two estimates per corner: 6_1_groute_signal_CORNER.spef from the
global route and 6_1_groute_clock_CORNER.spef from placement, and the list of clock nets. This script
takes each clock net's section from the placement estimate and every other net's from the global
route, converts the estimate's units (PS, FF, KOHM) to the extraction's (NS, PF, OHM), and names the
partition instances through a name map, as flat timing (checks/flat_timing.tcl) expects. It writes
build/copp_top/6_1_groute_CORNER.spef and fails on any line that it does not understand.
"""
import re
import sys

PREFIX = "build/copp_top/6_1_groute"
PARTITIONS = ["u_agg", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
UNITS_IN = {"*T_UNIT": "*T_UNIT 1 PS", "*C_UNIT": "*C_UNIT 1 FF", "*R_UNIT": "*R_UNIT 1 KOHM"}
UNITS_OUT = {"*T_UNIT": "*T_UNIT 1 NS", "*C_UNIT": "*C_UNIT 1 PF", "*R_UNIT": "*R_UNIT 1 OHM"}


def fail(message):
    print(f"spef_estimate: {message}")
    sys.exit(1)


def read(path):
    """Header lines and the net sections by name"""
    with open(path) as stream:
        text = stream.read()
    start = text.find("\n*D_NET ")
    if start < 0:
        fail(f"{path} has no *D_NET")
    head = text[:start + 1].split("\n")
    for line in head:
        key = line.split(" ")[0]
        if key in UNITS_IN and line.strip() != UNITS_IN[key]:
            fail(f"{path}: expected '{UNITS_IN[key]}', read '{line.strip()}'")
    if any(line.startswith("*NAME_MAP") for line in head):
        fail(f"{path} has a name map, which this script does not expect")
    sections = {}
    for section in text[start + 1:].split("\n*D_NET ")[0:]:
        section = section if section.startswith("*D_NET ") else "*D_NET " + section
        name = section.split("\n", 1)[0].split()[1]
        sections[name] = section.rstrip("\n")
    return head, sections


def node(token, index):
    """A node with a partition instance replaced by its name-map index"""
    instance, colon, pin = token.partition(":")
    if colon and instance in index:
        return f"*{index[instance]}:{pin}"
    return token


def convert(section, index):
    lines = section.split("\n")
    head = lines[0].split()
    if len(head) != 3:
        fail(f"net header not understood: {lines[0]}")
    out = [f"*D_NET {head[1]} {float(head[2]) * 1e-3:.6g}"]
    part = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            out.append(line)
            continue
        if part == "*CONN" and fields[0] in ("*I", "*P"):
            fields[1] = node(fields[1], index)
        elif part == "*CAP" and len(fields) in (3, 4):
            fields[1:-1] = [node(f, index) for f in fields[1:-1]]
            fields[-1] = f"{float(fields[-1]) * 1e-3:.6g}"
        elif part == "*RES" and len(fields) == 4:
            fields[1:3] = [node(f, index) for f in fields[1:3]]
            fields[-1] = f"{float(fields[-1]) * 1e3:.6g}"
        else:
            fail(f"line not understood in {part or 'no part'} of net {head[1]}: {line}")
        out.append(" ".join(fields))
    if part != "*END":
        fail(f"net {head[1]} has no *END")
    return "\n".join(out)


def main():
    with open(f"{PREFIX}_clock_nets.txt") as stream:
        clock_nets = {line.strip() for line in stream if line.strip()}
    if not clock_nets:
        fail("no clock nets listed")
    index = {name: number for number, name in enumerate(PARTITIONS, start=1)}
    for corner in ("slow", "fast"):
        head, signal = read(f"{PREFIX}_signal_{corner}.spef")
        _, clock = read(f"{PREFIX}_clock_{corner}.spef")
        if set(signal) != set(clock):
            fail(f"the two {corner} estimates name different nets")
        # SPEF escapes brackets in names. The database keeps the escapes of names that are not bus bits.
        escaped = {name if name in clock else re.sub(r"([\[\]])", r"\\\1", name) for name in clock_nets}
        missing = escaped - set(clock)
        if missing:
            fail(f"{len(missing)} clock nets have no section, such as {sorted(missing)[0]}")
        out = []
        for line in head:
            key = line.split(" ")[0]
            out.append(UNITS_OUT.get(key, line))
        # The name map stands before the ports, as in the extracted files.
        if "*PORTS" not in out:
            fail(f"the {corner} estimate has no *PORTS")
        at = out.index("*PORTS")
        out[at:at] = ["*NAME_MAP"] + [f"*{number} {name}" for name, number in index.items()] + [""]
        for name in sorted(signal):
            source = clock if name in escaped else signal
            out.append(convert(source[name], index))
            out.append("")
        with open(f"{PREFIX}_{corner}.spef", "w") as stream:
            stream.write("\n".join(out) + "\n")
        print(f"spef_estimate: {PREFIX}_{corner}.spef, {len(signal)} nets, {len(escaped)} from placement")


if __name__ == "__main__":
    main()
