#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}     # inputs held in functional operation


def finish(passed, text):
    print(f"PASSTHROUGH {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


# LIBERTY
# Groups are read as nested dictionaries of attributes, enough for pins, functions and the
# ff, latch, statetable and test_cell groups.

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.!\-+*\'\[\]$]+|[{}();,:]', text)
    position = 0

    def group():
        nonlocal position
        body = {"groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            if position + 1 < len(tokens) and tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = token
                    child["name"] = arguments[0] if arguments else ""
                    body["groups"].append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == ":":
                body[token] = tokens[position + 2].strip('"')
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                position += 1
        return body

    library = group()["groups"][0]
    cells = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell":
            continue
        pins = {}
        state = None
        scan_pins = set()
        for item in cell["groups"]:
            if item["kind"] == "pin":
                pins[item["name"]] = item
            elif item["kind"] in ("ff", "latch", "statetable"):
                state = item
            elif item["kind"] == "test_cell":
                for pin in item["groups"]:
                    if pin.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                        scan_pins.add(pin["name"])
        cells[cell["name"]] = {"pins": pins, "state": state, "scan": scan_pins}
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", python)
    return eval(python, {"values": values}) & 1


# NETLIST
# Structural Verilog: module ports and nets, cell and module instances with named pins, and
# assign statements, which join two nets into one.

def read_netlist(paths):
    text = ""
    for path in paths:
        text += open(path).read() + "\n"
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule", text, flags=re.S):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    return modules


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def split_statements(body):
    # Escaped names run to the next white space and may hold any character
    return [statement.strip() for statement in re.findall(r"((?:\\\S+\s|[^;\\])*);", body) if statement.strip()]


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.sinks = defaultdict(list)         # net -> [(instance, cell, pin)]
        self.drivers = {}                      # net -> (instance, cell, pin)
        self.instances = {}                    # instance -> (cell, {pin: net})
        self.constants = {}
        self.ports = {}
        self.widths = {}
        self.elaborate(top, "", None)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
        self.port_names = defaultdict(list)
        for net, direction in self.ports.items():
            self.port_names[self.find(net)].append((net, direction))

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, expression, prefix, widths):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            depth, part = 0, ""
            for character in expression[1:-1] + ",":
                if character == "," and depth == 0:
                    result += self.bits(part, prefix, widths)
                    part = ""
                    continue
                depth += character == "{"
                depth -= character == "}"
                part += character
            return result
        constant = re.fullmatch(r"(\d+)?'[sS]?([bhdBHD])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1) or 32)
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]
        if re.fullmatch(r"\d+", expression):
            return [f"'{(int(expression) >> bit) & 1}" for bit in reversed(range(32))]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise ValueError(f"cannot read the connection {expression!r}")
        name = match.group(1).lstrip("\\")
        if match.group(2) is None:
            if name in widths and widths[name] is not None:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{prefix}{name}"]
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step)]

    def elaborate(self, module, prefix, connections):
        body = self.modules[module]
        widths, directions = {}, {}
        for statement in split_statements(body):
            word = statement.split(None, 1)[0] if statement.split() else ""
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declaration = re.match(r"(\w+)\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(?:\[(\d+):(\d+)\])?\s*(.*)",
                                       statement, flags=re.S)
                size = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", declaration.group(4)):
                    widths[name.lstrip("\\")] = size
                    if word in ("input", "output", "inout"):
                        directions[name.lstrip("\\")] = word
                    if word.startswith("supply"):
                        self.join(f"'{word[-1]}", f"{prefix}{name.lstrip(chr(92))}")
        for statement in split_statements(body):
            words = statement.split()
            if not words or words[0] in ("input", "output", "inout", "wire", "reg", "tri", "supply0",
                                         "supply1", "timescale") or statement.startswith("("):
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                targets = self.bits(left, prefix, widths)
                sources = self.bits(right, prefix, widths)
                for target, source in zip(reversed(targets), reversed(sources)):
                    self.join(source, target)
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\])?\s*\((.*)\)\s*$",
                                statement, flags=re.S)
            if not instance:
                raise ValueError(f"cannot read the statement {statement[:80]!r} in {module}")
            cell = instance.group(1).lstrip("\\")
            name = prefix + instance.group(2).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                pins[pin] = self.bits(net, prefix, widths)
            if cell in self.modules:
                self.elaborate(cell, name + "/", pins)
                continue
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        flat[f"{pin}[{index}]"] = net
            self.instances[name] = (cell, flat)
        if connections is None:
            for name, direction in directions.items():
                for net in self.bits(name, prefix, widths):
                    self.ports[net] = direction
        else:
            for pin, nets in connections.items():
                inner = self.bits(pin, prefix, widths)
                for outer, net in zip(nets[-len(inner):], inner):
                    self.join(outer, net)


def build_index(design, cells):
    for name, (cell, pins) in design.instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            direction = library["pins"].get(pin, {}).get("direction") if library else None
            if direction == "output":
                design.drivers[net] = (name, cell, pin)
            else:
                design.sinks[net].append((name, cell, pin))


# TRACING

def outcomes(function, values, pin=None):
    """Every (output at pin 0, output at pin 1) pair over the unknown inputs that the function reads."""
    names = set(re.findall(r"[A-Za-z_]\w*", function)) - {pin}
    unknown = sorted(name for name in names if values.get(name) is None)
    results = set()
    for combination in itertools.product((0, 1), repeat=len(unknown)):
        level = {name: values.get(name) for name in names}
        level.update(zip(unknown, combination))
        if pin is None:
            results.add(evaluate(function, level))
        else:
            results.add((evaluate(function, {**level, pin: 0}), evaluate(function, {**level, pin: 1})))
    return results


def functional_value(design, cells, net, seen=None):
    """Value of a net in functional operation, or None where it varies."""
    net = design.find(net)
    if net.startswith("'"):
        return int(net[1])
    for port, direction in design.port_names.get(net, []):
        if direction == "input" and re.sub(r"\[\d+\]$", "", port) in FUNCTIONAL:
            return FUNCTIONAL[re.sub(r"\[\d+\]$", "", port)]
    seen = seen if seen is not None else set()
    if net in seen or net not in design.drivers:
        return None
    seen.add(net)
    name, cell, pin = design.drivers[net]
    library = cells[cell]
    function = library["pins"][pin].get("function")
    if library["state"] is not None or function is None:
        return None
    inputs = {input_pin: functional_value(design, cells, input_net, seen)
              for input_pin, input_net in design.instances[name][1].items() if input_pin != pin}
    results = outcomes(function, inputs)
    return results.pop() if len(results) == 1 else None


def trace(design, cells, start, limit):
    """Every output port reached from a net, with its register stages, polarity and cells."""
    endpoints, faults = [], []
    frontier = [(design.find(start), 0, 0, ())]
    visited = set()
    while frontier:
        net, stages, inverted, path = frontier.pop()
        if (net, stages, inverted) in visited:
            continue
        visited.add((net, stages, inverted))
        for port, direction in design.port_names.get(net, []):
            if direction == "output":
                endpoints.append((port, stages, inverted, path))
        for name, cell, pin in design.sinks.get(net, []):
            library = cells.get(cell)
            if library is None:
                faults.append(f"reaches {cell} {name} pin {pin}")
                continue
            pins = design.instances[name][1]
            values = {other: functional_value(design, cells, other_net) for other, other_net in pins.items()
                      if other != pin and library["pins"].get(other, {}).get("direction") == "input"}
            state = library["state"]

            # register stage
            if state is not None:
                if pin in library["scan"]:
                    continue
                next_state = state.get("next_state", "")
                if state["kind"] != "ff" or pin not in re.findall(r"\w+", next_state):
                    faults.append(f"reaches pin {pin} of {state['kind']} {name} ({cell})")
                    continue
                for control in ("clear", "preset"):
                    if control in state and 1 in outcomes(state[control], values):
                        faults.append(f"{name} ({cell}) has a {control} that is not held off")
                response = outcomes(next_state, values, pin)
                if len(response) != 1 or len(set(next(iter(response)))) != 2:
                    faults.append(f"{name} ({cell}) takes pin {pin} only under varying inputs")
                    continue
                if stages + 1 > limit:
                    faults.append(f"more than {limit} register stages at {name}")
                    continue
                low = next(iter(response))[0]
                for output, description in library["pins"].items():
                    if description.get("direction") == "output" and output in pins:
                        flip = int(description.get("function") == "IQN")
                        frontier.append((pins[output], stages + 1, inverted ^ low ^ flip, path + (name,)))
                continue

            # combinational cell
            for output, description in library["pins"].items():
                function = description.get("function")
                if description.get("direction") != "output" or function is None or output not in pins:
                    continue
                response = outcomes(function, values, pin)
                if len(response) > 1:
                    faults.append(f"{name} ({cell}) mixes pin {pin} with other logic")
                    continue
                low, high = response.pop()
                if low != high:
                    frontier.append((pins[output], stages, inverted ^ low, path + (name,)))
    return endpoints, faults


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+", help="Verilog gate netlist files, the top and any submodules")
parser.add_argument("--top", default="dg_top")
parser.add_argument("--liberty", default=LIBERTY)
parser.add_argument("--input", default="pass_in")
parser.add_argument("--output", default="pass_out")
parser.add_argument("--width", type=int, default=272)
parser.add_argument("--stages", type=int, default=2)
args = parser.parse_args()

for path in args.netlist + [args.liberty]:
    if not os.path.isfile(path):
        finish(False, f"missing {path}")
try:
    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        finish(False, f"no module {args.top} in {', '.join(args.netlist)}")
    design = Design(modules, args.top)
except ValueError as error:
    finish(False, str(error))
build_index(design, cells)
sequential = sorted(name for name, cell in cells.items() if cell["state"] is not None)
print(f"{len(design.instances)} cells, {len(sequential)} sequential cell types in {os.path.basename(args.liberty)}")

# CHECKS
failures = []
worst = None
for bit in range(args.width):
    source = f"{args.input}[{bit}]"
    target = f"{args.output}[{bit}]"
    if design.ports.get(source) != "input":
        failures.append((bit, f"no input port {source}"))
        continue
    endpoints, faults = trace(design, cells, source, args.stages + 2)
    for net, stages, inverted, path in endpoints:
        if net == target:
            if stages != args.stages:
                faults.append(f"reaches {args.output}[{bit}] through {stages} register stages")
            if inverted:
                faults.append(f"reaches {args.output}[{bit}] inverted")
        elif not re.match(r"scan_out\[", net):
            faults.append(f"also reaches {net}")
    hits = [path for net, stages, inverted, path in endpoints if net == target]
    if not hits:
        faults.append(f"never reaches {args.output}[{bit}]")
    if faults:
        failures.append((bit, "; ".join(sorted(set(faults)))))
    elif worst is None or max(len(path) for path in hits) > worst[1]:
        worst = (bit, max(len(path) for path in hits), max(hits, key=len))

for bit, text in failures[:20]:
    print(f"{args.input}[{bit}]: {text}")
if failures:
    finish(False, f"{len(failures)} of {args.width} bits fail, first {args.input}[{failures[0][0]}]")
print(f"longest path: {args.input}[{worst[0]}], {worst[1]} cells: {' -> '.join(worst[2])}")
finish(True, f"all {args.width} bits reach {args.output} through exactly {args.stages} register stages")
