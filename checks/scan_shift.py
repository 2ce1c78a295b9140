# Scan shift simulation through every chain of the final netlists, under Icarus
import os
import random
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["copp_slice", "copp_agg", "copp_top"]
PARTITION_MODULES = {"copp_slice", "copp_agg"}
CHAIN_LIMIT = 2000
PATTERN_BITS = 96
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift FAIL")
    sys.exit(1)


# Netlist reading
# OpenROAD writes one statement per instance with named, bit-level connections.
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = re.sub(r"^\\(\S+)\s*", r"\1", name)
    return re.sub(r"\s+\[", "[", name)


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    if not expression:
        return []
    return [clean(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(found.group(1))
        for statement in found.group(3).split(";"):
            statement = statement.strip()
            declared = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declared:
                width = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
                for name in declared.group(4).split(","):
                    module.ports[clean(name)] = (declared.group(1), width)
                continue
            if statement.startswith("wire") or not statement:
                continue
            assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assigned:
                for left, right in zip(bits(assigned.group(1)), bits(assigned.group(2))):
                    module.aliases[left] = right
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\}|[^()])*)\)", instance.group(3)):
                pins[pin] = bits(expression)
            module.instances[clean(instance.group(2))] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


# Chain tracing
# Each chain is followed back from its scan_out bit. Scan flops count as stages and invert, inverters
# invert, buffers pass, and a partition is crossed by its own traced chain.
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.chains = {}

    def driver(self, module_name, net):
        if module_name not in self.drivers:
            module = self.modules[module_name]
            table = {}
            for inst_name, (cell, pins) in module.instances.items():
                child = self.modules.get(cell)
                for pin, nets in pins.items():
                    if child is not None:
                        if child.ports[pin][0] != "output":
                            continue
                        for bit, name in zip(child.port_bits(pin), nets):
                            table[name] = (inst_name, cell, bit)
                    elif pin in CELL_OUTPUTS and nets:
                        table[nets[0]] = (inst_name, cell, pin)
            self.drivers[module_name] = table
        return self.drivers[module_name].get(net)

    def clock_root(self, module_name, net, depth=0):
        module = self.modules[module_name]
        for _ in range(64):
            net = module.aliases.get(net, net)
            if net.split("[")[0] in module.ports:
                return net
            found = self.driver(module_name, net)
            if found is None:
                return f"undriven {net}"
            inst_name, cell, pin = found
            pins = module.instances[inst_name][1]
            if cell.startswith(("BUF", "HB", "CKBUF")) or cell.startswith("INV"):
                net = pins["A"][0]
            elif cell.startswith("ICG"):
                net = pins["CLK"][0]
            else:
                return f"{cell} {inst_name}"
        return f"too deep at {net}"

    def trace(self, module_name, out_bit, in_prefix="scan_in"):
        key = (module_name, out_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net, flops, parity, clocks = out_bit, 0, 0, set()
        for _ in range(100000):
            net = module.aliases.get(net, net)
            if net.startswith(f"{in_prefix}["):
                result = (net, flops, parity, clocks, None)
                break
            found = self.driver(module_name, net)
            if found is None:
                result = (None, flops, parity, clocks, f"{net} has no driver")
                break
            inst_name, cell, pin = found
            pins = module.instances[inst_name][1]
            if cell.startswith("SDF") and pin == "QN":
                if "SI" not in pins or not pins["SI"]:
                    result = (None, flops, parity, clocks, f"SI of {inst_name} is open")
                    break
                flops += 1
                parity ^= 1
                clocks.add(self.clock_root(module_name, pins["CLK"][0]))
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                parity ^= 1
                net = pins["A"][0]
            elif cell in self.modules:
                inner_in, inner_flops, inner_parity, inner_clocks, problem = self.trace(cell, pin)
                if problem:
                    result = (None, flops, parity, clocks, f"inside {inst_name}: {problem}")
                    break
                flops += inner_flops
                parity ^= inner_parity
                for clock in inner_clocks:
                    port = clock.split("[")[0]
                    outer = pins[port][0] if port in pins else clock
                    clocks.add(self.clock_root(module_name, outer))
                child = self.modules[cell]
                position = child.port_bits(inner_in.split("[")[0]).index(inner_in)
                net = pins[inner_in.split("[")[0]][position]
            else:
                result = (None, flops, parity, clocks, f"{net} is driven by {cell} {inst_name}")
                break
        else:
            result = (None, flops, parity, clocks, "the chain loops")
        self.chains[key] = result
        return result


# Inputs
level = os.environ.get("SCAN_LEVEL", "copp_top")
if level not in LEVELS:
    fail(f"SCAN_LEVEL must be one of {', '.join(LEVELS)}")
needed = LEVELS if level == "copp_top" else [level]
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
models = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
final = {"copp_slice": "7_eco", "copp_agg": "7_eco", "copp_top": "7_eco"}
netlists = [Path(os.environ.get(f"NETLIST_{name}") or f"build/{name}/{final[name]}.v") for name in needed]
for path in netlists + models + [Path(name) for name in MACRO_MODELS]:
    if not path.is_file():
        fail(f"missing input {path}")

modules = {}
try:
    for path in netlists:
        modules.update(read_netlist(path))
except ValueError as error:
    fail(str(error))
if level not in modules:
    fail(f"no module {level} in {', '.join(map(str, netlists))}")
top = modules[level]
design = Design(modules)

# Trace every chain
chains = sorted(top.port_bits("scan_out"), key=lambda bit: int(bit.split("[")[1][:-1]))
expected = {}
failures = 0
for out_bit in chains:
    index = int(out_bit.split("[")[1][:-1])
    start, flops, parity, clocks, problem = design.trace(level, out_bit)
    roots = ", ".join(sorted(clocks)) or "no clock"
    if problem is None and start != f"scan_in[{index}]":
        problem = f"starts at {start}"
    if problem is None and len(clocks) != 1:
        problem = f"mixes clocks {roots}"
    if problem is None and flops > CHAIN_LIMIT:
        problem = f"{flops} flops, over {CHAIN_LIMIT}"
    if problem is None and flops == 0:
        problem = "holds no flop"
    print(f"chain {index:2d}: {flops:5d} flops on {roots}, {'inverting' if parity else 'not inverting'}"
          + (f", FAIL: {problem}" if problem else ""))
    if problem:
        failures += 1
    if start == f"scan_in[{index}]":
        expected[index] = (flops, parity)

# Bench
# Every chain is shifted at once with scan_en high and every other input at 0. Each scan_out bit is
# sampled after every edge and the whole stream is compared here with what went in.
work = Path(os.environ.get("SCAN_WORK") or "build/checks/scan_shift")
work.mkdir(parents=True, exist_ok=True)
rng = random.Random(20)
width = len(chains)
longest = max((flops for flops, _ in expected.values()), default=CHAIN_LIMIT)
cycles = longest + PATTERN_BITS
patterns = {index: [rng.randint(0, 1) for _ in range(PATTERN_BITS)] for index in range(width)}

ports = []
for port, (direction, port_width) in top.ports.items():
    if direction == "input":
        value = {"clk": "clock", "mgmt_clk": "clock", "scan_en": "1'b1", "scan_in": "scan_in"}.get(port, "'0")
        ports.append(f"    .{port}({value})")
    else:
        ports.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")

drives = "\n".join(f"      scan_in[{index}] = pattern[{index}][cycle];" for index in range(width))
loads = "\n".join(f"    pattern[{index}] = {cycles}'b" + "".join(str(bit) for bit in reversed(patterns[index])) + ";"
                   for index in range(width))
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{cycles - 1}:0] pattern [{width}];
  reg [{cycles - 1}:0] stream [{width}];
  integer cycle;
  integer index;

  {level} dut (
{(","+chr(10)).join(ports)}
  );

  initial begin
{loads}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
{drives}
      #5 clock = 1'b1;
      #1;
      for (index = 0; index < {width}; index = index + 1) stream[index][cycle] = scan_out[index];
      #4 clock = 1'b0;
    end
    for (index = 0; index < {width}; index = index + 1) $display("CHAIN %0d STREAM %b", index, stream[index]);
    $finish;
  end
endmodule
"""
(work / "scan_shift_tb.v").write_text(bench)

# Simulation
# The kit models are RVT only, so the netlist copies map every flavour onto them.
sources = []
for path in netlists:
    copy = work / path.name.replace(".v", f"_{path.parent.name}.v")
    copy.write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", path.read_text()))
    sources.append(str(copy))
compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                   str(work / "scan_shift_tb.v")] + sources + [str(model) for model in models] + MACRO_MODELS
compiled = subprocess.run(compile_command, capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    fail(f"iverilog failed, see {work}/compile.log: {compiled.stderr.strip().splitlines()[-1:]}")
simulated = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
(work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
if simulated.returncode != 0:
    fail(f"vvp failed, see {work}/simulation.log")

streams = {int(index): stream[::-1] for index, stream in re.findall(r"CHAIN (\d+) STREAM ([01xz]+)", simulated.stdout)}
if len(streams) != width:
    fail(f"the simulation reported {len(streams)} of {width} chains, see {work}/simulation.log")


def returned(index, delay, parity):
    sent = "".join(str(bit ^ parity) for bit in patterns[index])
    return streams[index][delay - 1:delay - 1 + PATTERN_BITS] == sent


for index in range(width):
    if index in expected:
        flops, parity = expected[index]
        ok = flops > 0 and returned(index, flops, parity)
        verdict = f"returned after {flops} cycles" if ok else f"not returned after {flops} cycles"
    else:
        found = [(delay, parity) for delay in range(1, cycles - PATTERN_BITS + 1) for parity in (0, 1)
                 if returned(index, delay, parity)]
        ok = False
        verdict = f"seen after {found[0][0]} cycles" if found else "never returned"
    unknown = streams[index].count("x") + streams[index].count("z")
    print(f"chain {index:2d}: pattern {verdict}" + (f", {unknown} unknown bits out" if unknown and not ok else ""))
    if not ok and index in expected:
        failures += 1
print(f"scan_shift: {width} chains, {failures} failures")
print(f"scan_shift {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
