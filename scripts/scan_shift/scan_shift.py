#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

PERIOD_NS = 40
MARGIN_CYCLES = 16
STREAM_SEED = 0x5CA9


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"scan_shift: {message}", flush=True)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.!\'*+\-\[\]]+|[(){}:;,]|\\\n')


def read_liberty_cells(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    cells = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            if stack:
                stack[-1][2][token] = value
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < count and tokens[position] == "{":
                group = (token, arguments, {}, [])
                if stack:
                    stack[-1][3].append(group)
                stack.append(group)
                position += 1
                if token == "cell" and len(stack) == 2:
                    cells[arguments[0]] = group
            elif position < count and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return {name: summarize_cell(group) for name, group in cells.items()}


def summarize_cell(group):
    cell = {"pins": {}, "kind": "logic", "gate": {}}
    for child in group[3]:
        kind, arguments, attributes, children = child
        if kind == "pin":
            for name in arguments:
                cell["pins"][name] = attributes
        elif kind == "bus":
            for name in arguments:
                cell["pins"][name] = attributes
        elif kind == "ff":
            cell["kind"] = "flop"
        elif kind == "latch" and cell["kind"] != "flop":
            cell["kind"] = "latch"
            cell["latch_data"] = attributes.get("data_in", "")
    if "clock_gating_integrated_cell" in group[2]:
        cell["kind"] = "clock_gate"
        cell["gate_type"] = group[2]["clock_gating_integrated_cell"]
    for name, pin in cell["pins"].items():
        if pin.get("nextstate_type") == "scan_in":
            cell["scan_data"] = name
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                     "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role, "").strip('"') == "true":
                cell["gate"].setdefault(role, []).append(name)
    if cell["kind"] == "flop" and "scan_data" not in cell:
        cell["kind"] = "plain_flop"
    return cell


def pass_through(cell, in_pin):
    """Outputs that copy an input unchanged or inverted, as (pin, inverted)."""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = {name: pin.get("function", "") for name, pin in cell["pins"].items()
               if pin.get("direction") == "output"}
    result = []
    if cell["kind"] == "logic" and inputs == [in_pin]:
        for name, function in outputs.items():
            bare = function.replace(" ", "")
            if bare == in_pin:
                result.append((name, False))
            elif bare in (f"!{in_pin}", f"{in_pin}'", f"!({in_pin})", f"({in_pin})'"):
                result.append((name, True))
    elif cell["kind"] in ("flop", "latch"):
        for name, function in outputs.items():
            bare = function.replace(" ", "")
            if bare == "IQ":
                result.append((name, False))
            elif bare == "IQN":
                result.append((name, True))
    return result


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{},;:.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = set()


def bits_of(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        tokens = NETLIST_TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def read_module(tokens, position):
    module = Module(tokens[position].lstrip("\\"))
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            declared_range = None
            if tokens[position] == "[":
                declared_range = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = net_name(tokens[position])
                    module.nets.add(name)
                    if declared_range:
                        module.ranges[name] = declared_range
                    if word != "wire":
                        module.ports.append(name)
                        module.directions[name] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = read_expression(module, tokens, position + 1)
            position += 1
            right, position = read_expression(module, tokens, position)
            module.assigns.append((left, right))
            position += 1
        else:
            cell = word
            position += 1
            if tokens[position] == "#":
                fail(f"parameterised instance of {cell} in {module.name}")
            instance = net_name(tokens[position])
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        connections[pin] = []
                    else:
                        connections[pin], position = read_expression(module, tokens, position)
                    position += 1
                elif tokens[position] == ",":
                    position += 1
                else:
                    fail(f"unparsed connection of {instance} in {module.name}: {tokens[position]}")
            module.instances.append((cell, instance, connections))
            position += 2
    return module, position + 1


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(module, tokens, position)
            bits.extend(part)
        return bits, position + 1
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", token)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return [f"'{digit}" for digit in digits], position + 1
    if re.fullmatch(r"\d+'.*", token):
        fail(f"unparsed constant {token} in {module.name}")
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return bits_of(module, name), position


# Chain tracing

class Tracer:
    def __init__(self, modules, cells, scan_out):
        self.modules = modules
        self.scan_out = scan_out
        self.cells = cells
        self.views = {}
        self.port_traces = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            if len(left) != len(right):
                fail(f"assign of unequal widths in {name}")
            for target, source in zip(left, right):
                alias[find(target)] = find(source)
        loads = {}
        pins = {}
        for cell, instance, connections in module.instances:
            for pin, bits in connections.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = find(bit)
                    loads.setdefault(net, []).append((cell, instance, pin_bit))
                    pins[(instance, pin_bit)] = net
        outputs = {}
        for port in module.ports:
            if module.directions[port] == "output" and port == self.scan_out:
                for bit in bits_of(module, port):
                    outputs.setdefault(find(bit), []).append(bit)
        view = {"find": find, "loads": loads, "pins": pins, "outputs": outputs,
                "cells": {instance: cell for cell, instance, _ in module.instances}}
        self.views[name] = view
        return view

    def scan_flops(self, name, outside=(), prefix=""):
        """Scan flops in the module and every level below it, and those
        whose names match a pattern of flops kept out of the chains."""
        total = 0
        kept_out = []
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.modules:
                inner_total, inner_out = self.scan_flops(cell, outside, f"{prefix}{instance}/")
                total += inner_total
                kept_out.extend(inner_out)
            elif self.cells.get(cell, {}).get("kind") == "flop":
                if any(fnmatch.fnmatchcase(instance, pattern) for pattern in outside):
                    kept_out.append(prefix + instance)
                else:
                    total += 1
        return total, kept_out

    def plain_flops(self, name):
        found = []
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.modules:
                found.extend(f"{instance}/{inner}" for inner in self.plain_flops(cell))
            elif self.cells.get(cell, {}).get("kind") == "plain_flop":
                found.append(instance)
        return found

    def successors(self, module_name, net, inverted):
        """Scan inputs, block scan outputs and module outputs that a net
        reaches through buffers, inverters and lockup latches."""
        view = self.view(module_name)
        found = []
        pending = [(net, inverted, 0)]
        seen = set()
        while pending:
            net, inverted, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in view["outputs"].get(net, []):
                found.append(("port", port_bit, inverted, latches))
            for cell, instance, pin in view["loads"].get(net, []):
                if cell in self.modules:
                    if self.modules[cell].directions.get(pin.split("[")[0]) != "input":
                        continue
                    trace = self.trace_port(cell, pin)
                    if trace is None:
                        continue
                    found.append(("block", (instance, cell, pin, trace), inverted, latches))
                    continue
                library_cell = self.cells.get(cell)
                if library_cell is None:
                    continue
                if library_cell["kind"] == "flop":
                    if pin == library_cell.get("scan_data"):
                        found.append(("flop", instance, inverted, latches))
                    continue
                if library_cell["kind"] == "latch" and pin != library_cell.get("latch_data"):
                    continue
                extra = 1 if library_cell["kind"] == "latch" else 0
                for out_pin, flips in pass_through(library_cell, pin):
                    next_net = view["pins"].get((instance, out_pin))
                    if next_net is not None:
                        pending.append((next_net, inverted ^ flips, latches + extra))
        return found

    def walk(self, module_name, start_net):
        """Follow one chain from a net to a module output."""
        view = self.view(module_name)
        cells = view["cells"]
        steps = []
        order = []
        flops = 0
        latches = 0
        inverted = False
        nets = [(start_net, False)]
        visited = set()
        while True:
            found = []
            for net, flips in nets:
                found.extend(self.successors(module_name, net, inverted ^ flips))
            if len(found) != 1:
                where = steps[-1] if steps else "the scan input"
                if not found:
                    return None, f"chain stops after {where} ({flops} flops): no scan input follows"
                names = ", ".join(str(item[1] if item[0] != "block" else item[1][0]) for item in found[:4])
                return None, f"chain forks after {where}: {names}"
            kind, item, inverted, extra = found[0]
            latches += extra
            if kind == "port":
                return {"port": item, "flops": flops, "latches": latches,
                        "inverted": inverted, "steps": steps, "order": order}, None
            if kind == "flop":
                if item in visited:
                    return None, f"chain loops at {item}"
                visited.add(item)
                flops += 1
                steps.append(item)
                order.append((module_name, item, item))
                library_cell = self.cells[cells[item]]
                nets = []
                for out_pin, flips in pass_through(library_cell, library_cell["scan_data"]):
                    net = view["pins"].get((item, out_pin))
                    if net is not None:
                        nets.append((net, flips))
                continue
            instance, cell, pin, trace = item
            if instance in visited:
                return None, f"chain enters {instance} twice"
            visited.add(instance)
            flops += trace["flops"]
            latches += trace["latches"]
            inverted ^= trace["inverted"]
            steps.append(f"{instance}:{pin}->{trace['port']}")
            order.extend((module, name, f"{instance}/{path}") for module, name, path in trace["order"])
            net = view["pins"].get((instance, trace["port"]))
            if net is None:
                return None, f"{instance}/{trace['port']} is not connected"
            nets = [(net, False)]

    def trace_port(self, module_name, pin):
        key = (module_name, pin)
        if key not in self.port_traces:
            view = self.view(module_name)
            self.port_traces[key] = None
            trace, _ = self.walk(module_name, view["find"](pin))
            self.port_traces[key] = trace
        return self.port_traces[key]


# Simulation models

def write_models(path, libraries, cells, workdir):
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries[:1])
    script += " ".join(f" read_liberty -lib {library};" for library in libraries[1:])
    log = os.path.join(workdir, "models.log")
    boxes = path + ".boxes"
    command = ["yosys", "-q", "-l", log, "-p",
               f"{script} write_verilog -noattr {path}; write_verilog -noattr -blackboxes {boxes}"]
    if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"yosys could not read the Liberty files, see {log}")
    with open(boxes) as source, open(path, "a") as handle:
        handle.write(source.read())

    # Add the clock gates, which read_liberty leaves out
    with open(path) as handle:
        text = handle.read()
    with open(path, "a") as handle:
        for name, cell in sorted(cells.items()):
            if cell["kind"] != "clock_gate" or f"module {name}(" in text:
                continue
            # Model only gates that pass rising edges through a latch open
            # while the clock is low
            if not cell["gate_type"].startswith("latch_posedge"):
                fail(f"no model for the clock gate {name} of type {cell['gate_type']}")
            gate = cell["gate"]
            clock = gate["clock_gate_clock_pin"][0]
            output = gate["clock_gate_out_pin"][0]
            enables = gate.get("clock_gate_enable_pin", []) + gate.get("clock_gate_test_pin", [])
            ports = [clock] + enables + [output]
            handle.write(f"\nmodule {name}({', '.join(ports)});\n")
            handle.write(f"  input {', '.join([clock] + enables)};\n  output {output};\n")
            handle.write("  reg enable_latch;\n")
            handle.write(f"  always @* if (!{clock}) enable_latch = {' | '.join(enables)};\n")
            handle.write(f"  assign {output} = {clock} & enable_latch;\nendmodule\n")


def write_testbench(path, template, module, chains, args):
    declarations = []
    drives = []
    held = dict(item.split("=", 1) for item in args.hold)
    if set(held) & set(args.reset):
        fail(f"{', '.join(sorted(set(held) & set(args.reset)))} both held and pulsed")
    for port in module.ports:
        width = ""
        if port in module.ranges:
            high, low = module.ranges[port]
            width = f"[{high}:{low}] "
        declarations.append(f"  logic {width}{port};")
        if module.directions[port] != "input" or port == args.scan_in:
            continue
        if port in args.clock:
            drives.append(f"  assign {port} = shift_clock;")
        elif port in args.reset:
            drives.append(f"  assign {port} = !reset_active;")
        elif port in held:
            drives.append(f"  assign {port} = '{held.pop(port)};")
        else:
            drives.append(f"  assign {port} = '0;")
    if held:
        fail(f"no input port {', '.join(held)} to hold")
    missing = [port for port in args.clock if port not in module.directions]
    if missing:
        fail(f"no clock port {', '.join(missing)}")
    missing = [port for port in args.reset if module.directions.get(port) != "input"]
    if missing:
        fail(f"no reset port {', '.join(missing)}")
    with open(template) as handle:
        text = handle.read()
    text = text.replace("@TOP@", module.name)
    text = text.replace("@CHAINS@", str(chains))
    text = text.replace("@PERIOD@", str(PERIOD_NS))
    text = text.replace("@SCAN_IN@", args.scan_in)
    text = text.replace("@SCAN_OUT@", args.scan_out)
    text = text.replace("@PORTS@", "\n".join(declarations))
    text = text.replace("@DRIVES@", "\n".join(drives))
    with open(path, "w") as handle:
        handle.write(text)


# Stimulus

def make_stimulus(lengths):
    longest = max(lengths)
    flush = longest + MARGIN_CYCLES
    generator = random.Random(STREAM_SEED)
    stream = 2 * longest + MARGIN_CYCLES
    columns = []
    for _ in lengths:
        column = [0] * flush + [1] + [0] * flush
        column += [generator.getrandbits(1) for _ in range(stream)]
        column += [0] * (longest + MARGIN_CYCLES)
        columns.append(column)
    return columns, flush


def add_reset_phase(columns, lengths):
    """Fill every chain with ones, pulse the resets and unload, then do the
    same with zeros. Returns each cycle's reset flag and the first cycle of
    each unload."""
    fill = max(lengths) + MARGIN_CYCLES
    flags = [0] * len(columns[0])
    unloads = []
    for value in (1, 0):
        for column in columns:
            column += [value] * fill + [0] * fill
        flags += [0] * fill + [1] + [0] * (fill - 1)
        unloads.append(len(flags) - fill)
    return flags, unloads


def read_register_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}:{number}: expected a module and a register pattern")
            module, pattern = words
            expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
            entries.append((module, pattern, expression))
    return entries


def register_name(name):
    return re.sub(r"\$[^/]*$", "", name)


def chain_report(path):
    chains = {}
    pattern = re.compile(r"^scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                first, last = (name.replace("\\", "") for name in match.group(3, 4))
                chains[int(match.group(1))] = (int(match.group(2)), first, last)
    return chains


class Problems(list):
    def append(self, problem):
        print(f"scan_shift: {problem}", flush=True)
        super().append(problem)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="standard cells first, then macros as black boxes")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE during shift")
    parser.add_argument("--reset", action="append", default=[],
                        help="active-low reset port, pulsed between a fill and an unload of the chains")
    parser.add_argument("--without-reset",
                        help="lines of MODULE REGISTER, * allowed: registers that keep their value through reset")
    parser.add_argument("--outside", action="append", default=[],
                        help="instance name pattern of scan flops that no chain holds, such as spares")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", help="a flow log with 'scan: chain N has M flops' lines")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    lists = [args.without_reset] if args.without_reset else []
    for path in args.netlist + args.liberty + ([args.report] if args.report else []) + lists:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.workdir, exist_ok=True)
    entries = read_register_list(args.without_reset) if args.without_reset else []

    # Read the cells and the netlists
    note(f"reading {len(args.liberty)} Liberty files")
    cells = {}
    for library in args.liberty:
        cells.update(read_liberty_cells(library))
    note(f"reading {', '.join(args.netlist)}")
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    top = modules[args.top]
    undefined = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                        if cell not in modules and cell not in cells})
    if undefined:
        fail(f"no model for {', '.join(undefined)}")

    # Trace every chain
    tracer = Tracer(modules, cells, args.scan_out)
    scan_flops, kept_out = tracer.scan_flops(args.top, args.outside)
    note(f"{args.top} holds {scan_flops} scan flops for the chains")
    if kept_out:
        note(f"{len(kept_out)} scan flops kept out of the chains by name ({', '.join(args.outside)}), "
             f"first {kept_out[0]}")
    problems = Problems()
    plain = tracer.plain_flops(args.top)
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    traces = []
    for chain in range(args.chains):
        start = f"{args.scan_in}[{chain}]"
        if top.directions.get(args.scan_in) != "input" or start not in bits_of(top, args.scan_in):
            fail(f"no input port {start}")
        trace, problem = tracer.walk(args.top, tracer.view(args.top)["find"](start))
        expected_end = f"{args.scan_out}[{chain}]"
        if trace is None:
            problems.append(f"chain {chain}: {problem}")
        elif trace["port"] != expected_end:
            problems.append(f"chain {chain}: {start} reaches {trace['port']}, not {expected_end}")
        else:
            latches = f", {trace['latches']} lockup latch" if trace["latches"] == 1 else \
                f", {trace['latches']} lockup latches" if trace["latches"] else ""
            note(f"chain {chain}: traced {trace['flops']} flops{latches}"
                 f"{', inverting' if trace['inverted'] else ''}, first {trace['steps'][0] if trace['steps'] else '-'}")
        traces.append(trace)
    chained = sum(trace["flops"] for trace in traces if trace)
    if all(traces) and chained != scan_flops:
        problems.append(f"chains hold {chained} of {scan_flops} scan flops")

    # Take the expected lengths from the flow's report if there is one
    lengths = [trace["flops"] if trace else None for trace in traces]
    if args.report:
        reported = chain_report(args.report)
        if sorted(reported) != list(range(args.chains)):
            fail(f"{args.report} reports chains {sorted(reported)}, {args.chains} expected")
        for chain in range(args.chains):
            length, first, last = reported[chain]
            trace = traces[chain]
            if trace and (trace["flops"], trace["steps"][0], trace["steps"][-1]) != (length, first, last):
                problems.append(f"chain {chain}: traced {trace['flops']} flops from {trace['steps'][0]}"
                                f" to {trace['steps'][-1]}, the flow reports {length} from {first} to {last}")
            lengths[chain] = length
    if None in lengths:
        fail("a chain can't be traced and no chain report was given")
    inverted = [bool(trace and trace["inverted"]) for trace in traces]

    # Rename instances that share a name with a net, which Verilator refuses
    netlists = []
    for number, path in enumerate(args.netlist):
        with open(path) as handle:
            text = handle.read()
        renamed = []
        for module in modules.values():
            for cell, instance, _ in module.instances:
                if instance in module.nets and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
                    text, hits = re.subn(rf"^(\s*{re.escape(cell)}\s+){re.escape(instance)}(\s*\()",
                                         rf"\g<1>{instance}_instance\g<2>", text, flags=re.M)
                    if hits:
                        renamed.append(instance)
        if renamed:
            note(f"renamed {len(renamed)} instances that share a name with a net in {path}: {', '.join(renamed)}")
            path = os.path.join(args.workdir, f"netlist{number}.v")
            with open(path, "w") as handle:
                handle.write(text)
        netlists.append(path)

    # Build the simulation
    models = os.path.join(args.workdir, "cells.v")
    write_models(models, args.liberty, cells, args.workdir)
    testbench = os.path.join(args.workdir, "scan_shift_tb.sv")
    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv.in")
    write_testbench(testbench, template, top, args.chains, args)
    columns, flush = make_stimulus(lengths)
    stream_end = len(columns[0])
    flags = [0] * stream_end
    if args.reset:
        flags, unloads = add_reset_phase(columns, lengths)
    cycles = len(columns[0])
    stimulus = os.path.join(args.workdir, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(columns[chain][cycle] << chain for chain in range(args.chains))
            handle.write(f"{word | flags[cycle] << args.chains:x}\n")
    objects = os.path.join(args.workdir, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    note(f"building with Verilator, {cycles} shift cycles")
    build_log = os.path.join(args.workdir, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_shift", "-CFLAGS", "-O1",
               f"-GCYCLES={cycles}", testbench, models] + netlists
    try:
        with open(build_log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Verilator build ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"Verilator build failed, see {build_log}")
    note(f"built after {time.time() - started:.0f} s")

    # Shift
    run_log = os.path.join(args.workdir, "run.log")
    try:
        with open(run_log, "w") as handle:
            result = subprocess.run([os.path.join(objects, "scan_shift"), f"+stimulus={stimulus}",
                                     "+verilator+rand+reset+2", "+verilator+seed+7"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"simulation stopped with code {result.returncode}, see {run_log}")
    observed = {}
    with open(run_log) as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([0-9a-fA-F]+)$", line.strip())
            if match:
                observed[int(match.group(1))] = int(match.group(2), 16)
    if len(observed) != cycles:
        fail(f"simulation printed {len(observed)} of {cycles} cycles, see {run_log}")

    # Compare every scan output with its input, one chain length later
    for chain in range(args.chains):
        length = lengths[chain]
        flip = 1 if inverted[chain] else 0
        output = [((observed[cycle] >> chain) & 1) ^ flip for cycle in range(cycles)]
        marker_seen = [cycle - flush for cycle in range(flush, 2 * flush + 1) if output[cycle]]
        stream_start = 2 * flush + 1
        errors = sum(1 for cycle in range(stream_start + length, stream_end)
                     if output[cycle] != columns[chain][cycle - length])
        checked = stream_end - stream_start - length
        marker = ", ".join(str(delay) for delay in marker_seen[:3]) or "no"
        if len(marker_seen) > 3:
            marker += f" and {len(marker_seen) - 3} more"
        summary = f"chain {chain}: {length} flops, marker out after {marker} cycles," \
                  f" {errors} of {checked} stream bits wrong"
        if marker_seen == [length] and errors == 0:
            note(summary)
        else:
            problems.append(summary)

    # A flop that the resets clear unloads the same value after both fills
    if args.reset:
        matched = set()
        for chain in range(args.chains):
            trace = traces[chain]
            if not trace or trace["port"] != f"{args.scan_out}[{chain}]" or len(trace["order"]) != lengths[chain]:
                problems.append(f"chain {chain}: reset not checked, the chain was not traced to its own output")
                continue
            kept = []
            cleared = []
            listed = 0
            for position, (module_name, name, path) in enumerate(trace["order"]):
                cycle = lengths[chain] - 1 - position
                after_ones, after_zeros = ((observed[start + cycle] >> chain) & 1 for start in unloads)
                hits = {number for number, (module, _, expression) in enumerate(entries)
                        if module == module_name and expression.fullmatch(register_name(name))}
                matched |= hits
                if hits:
                    listed += 1
                    if after_ones == after_zeros:
                        cleared.append(register_name(path))
                elif after_ones != after_zeros:
                    kept.append(register_name(path))
            for register in kept[:5]:
                problems.append(f"chain {chain}: {register} keeps its value through reset")
            for register in cleared[:5]:
                problems.append(f"chain {chain}: {register} is listed without reset but clears")
            if len(kept) > 5 or len(cleared) > 5:
                problems.append(f"chain {chain}: {len(kept)} flops keep their value through reset,"
                                f" {len(cleared)} listed flops clear")
            note(f"chain {chain}: reset by {', '.join(args.reset)} clears {lengths[chain] - listed - len(kept)}"
                 f" flops, {listed} listed without reset")
        if all(traces):
            for number, (module, pattern, _) in enumerate(entries):
                if module in modules and number not in matched:
                    problems.append(f"{args.without_reset}: {module} {pattern} matches no flop")

    elapsed = time.time() - started
    if problems:
        fail(f"{len(problems)} problems in {args.chains} chains ({elapsed:.0f} s)")
    print(f"scan_shift: PASS {args.chains} chains of {args.top}, {sum(lengths)} flops ({elapsed:.0f} s)",
          flush=True)


if __name__ == "__main__":
    main()
