#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

# region of each top-level chain
TOP_REGIONS = ["mardan_tc"] * 4 + ["u_tag"] * 4 + [f"u_bank{bank}" for bank in range(4) for _ in range(4)]


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                value = "\\" + value
            kind = "name"
        yield kind, value


def statements(text):
    current = []
    for kind, value in tokens(text):
        if kind == "name" and value in ("endmodule", "endprimitive") and not current:
            yield [(kind, value)]
            continue
        if value == ";" and kind == "mark":
            yield current
            current = []
        else:
            current.append((kind, value))
    if current:
        raise NetlistError(f"statement without an end: {' '.join(v for _, v in current[:8])}")


def bit_name(name, index):
    # an escaped name keeps a space before its select, as in the source
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def constant_bits(text):
    width_text, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        width = int(width_text) if width_text else 32
        digits = format(value, f"0{width}b")
    width = int(width_text) if width_text else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"<{digit.lower()}>" for digit in digits]


class Parser:
    def __init__(self, module, items, where):
        self.module = module
        self.items = items
        self.position = 0
        self.where = where

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.where}: statement ends early")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def expression(self):
        # bits of one expression, most significant first
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.where}: unexpected '{value}' in an expression")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [bit_name(value, index) for index in span(high, low)]
        if value in self.module.ranges:
            high, low = self.module.ranges[value]
            return [bit_name(value, index) for index in span(high, low)]
        return [value]


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_netlist(path, modules):
    text = Path(path).read_text()
    module = None
    for items in statements(text):
        where = f"{path}"
        head = items[0][1]
        if head == "module":
            module = Module(items[1][1])
            module.port_order = [value for kind, value in items[2:] if kind == "name"]
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module")
        if head in ("endmodule",):
            modules[module.name] = module
            module = None
            continue
        parser = Parser(module, items, where)
        if head in ("input", "output", "inout", "wire"):
            parser.take()
            high = low = None
            if parser.peek() == "[":
                parser.take("[")
                high = int(parser.take())
                parser.take(":")
                low = int(parser.take())
                parser.take("]")
            while parser.position < len(items):
                name = parser.take()
                if high is not None:
                    module.ranges[name] = (high, low)
                if head != "wire":
                    module.ports[name] = head
                if parser.peek() == ",":
                    parser.take(",")
            continue
        if head == "assign":
            parser.take()
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
            continue
        cell = parser.take()
        if parser.peek() == "#":
            raise NetlistError(f"{path}: parameters on instance of {cell} are not expected")
        name = parser.take()
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = [] if parser.peek() == ")" else parser.expression()
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        module.instances.append((cell, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


LIBERTY_KEYS = ("direction", "function", "clocked_on", "next_state", "clear", "preset", "enable", "data_in",
                "clock_gating_integrated_cell")
LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def liberty_groups(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    stack = []
    for line in text.splitlines():
        line = line.strip()
        # tables and other attributes are skipped before any pattern is tried
        if "{" not in line and "}" not in line and not line.startswith(LIBERTY_KEYS):
            continue
        while line:
            group = LIBERTY_GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2).strip().strip('"')))
                yield "open", stack, None
                line = line[group.end():].strip()
                continue
            if line.startswith("}"):
                yield "close", stack, None
                stack.pop()
                line = line[1:].strip()
                continue
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute:
                yield "attribute", stack, (attribute.group(1), attribute.group(2).strip('"'))
                line = line[attribute.end():].strip()
                continue
            break


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        for event, stack, data in liberty_groups(path):
            kinds = [kind for kind, _ in stack]
            if event == "open" and kinds == ["library", "cell"]:
                cell = {"pins": {}, "functions": {}, "ff": None, "latch": None, "gate": None, "statetable": False}
                if stack[-1][1] not in cells:
                    cells[stack[-1][1]] = cell
            elif event == "open" and kinds[:2] == ["library", "cell"] and kinds[-1] == "statetable":
                cell["statetable"] = True
            elif event == "open" and kinds == ["library", "cell", "ff"]:
                cell["ff"] = {"names": [part.strip() for part in stack[-1][1].split(",")]}
            elif event == "open" and kinds == ["library", "cell", "latch"]:
                cell["latch"] = {"names": [part.strip() for part in stack[-1][1].split(",")]}
            elif event == "attribute" and cell is not None:
                name, value = data
                if kinds == ["library", "cell"] and name == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif kinds == ["library", "cell", "pin"] and name == "direction":
                    cell["pins"][stack[-1][1]] = value
                elif kinds == ["library", "cell", "pin"] and name == "function":
                    cell["functions"][stack[-1][1]] = value
                elif kinds == ["library", "cell", "ff"]:
                    cell["ff"][name] = value
                elif kinds == ["library", "cell", "latch"]:
                    cell["latch"][name] = value
    return cells


def verilog_expression(function):
    out = []
    previous_operand = False
    for match in re.finditer(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()'])", function):
        token = match.group(1)
        operand = token not in "!*+&|^()'" or token == "("
        if operand and previous_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif token == "'":
            raise NetlistError(f"postfix negation in '{function}' is not handled")
        else:
            out.append(token)
        previous_operand = token not in "!*+&|^('"
    return " ".join(out)


def cell_model(name, cell):
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # latch open while the clock is low, then an AND
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise NetlistError(f"clock gate {name} of kind {cell['gate']} has no model")
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable_latch <= ENA | SE;",
            f"  assign {outputs[0]} = CLK & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)
    if cell["statetable"]:
        raise NetlistError(f"cell {name} is described by a state table and has no model")

    storage = cell["ff"] or cell["latch"]
    if storage:
        if any(key in storage for key in ("clear", "preset")):
            raise NetlistError(f"cell {name} has an asynchronous clear or preset, which is not modelled")
        state, inverse = storage["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if cell["ff"]:
            clock = storage["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
            lines += [f"  always @({edge})", f"    {state} <= {verilog_expression(storage['next_state'])};"]
        else:
            enable = verilog_expression(storage["enable"])
            data = verilog_expression(storage["data_in"])
            lines += ["  always @*", f"    if ({enable})", f"      {state} <= {data};"]
    for pin in outputs:
        if pin not in cell["functions"]:
            raise NetlistError(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
            ports = re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)
            models[name] = {port: direction for direction, port in ports}
    return models


class Design:
    def __init__(self, modules, cells, model_modules):
        self.modules = modules
        self.cells = cells
        self.model_modules = model_modules
        instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise NetlistError(f"expected one top module, found {roots}")
        self.top = roots[0]
        self.kinds = {}
        self.contention = set()
        self.loads = {}
        self.drivers = {}
        self.canonical = {}
        for module in modules.values():
            self.index(module)

    def kind(self, cell):
        if cell not in self.kinds:
            self.kinds[cell] = self.find_kind(cell)
        return self.kinds[cell]

    def find_kind(self, cell):
        if cell in self.modules:
            return "module"
        info = self.cells.get(cell)
        if info is None:
            return "model" if cell in self.model_modules else None
        if info["ff"] and info["pins"].get("SI") == "input":
            return "scan"
        if info["ff"] or info["latch"]:
            return "flop"
        if info["gate"]:
            return "gate"
        inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = info["functions"].get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function == "!" + inputs[0]:
                return "inverter"
        return "logic"

    def index(self, module):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            root_left, root_right = find(left), find(right)
            if root_left != root_right:
                # keep a port bit as the name of the joined net
                if self.is_port_bit(module, root_right):
                    root_left, root_right = root_right, root_left
                parent[root_right] = root_left
        canonical = {net: find(net) for net in parent}
        self.canonical[module.name] = canonical
        loads = defaultdict(list)
        drivers = defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(module, port):
                    drivers[canonical.get(bit, bit)].append((None, bit))
        for number, (cell, name, pins) in enumerate(module.instances):
            kind = self.kind(cell)
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, kind, pin)
                if direction not in ("input", "output"):
                    continue
                table = loads if direction == "input" else drivers
                if kind == "module":
                    port_bits = self.port_bits(self.modules[cell], pin)
                else:
                    port_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)] if len(bits) > 1 \
                        else [pin]
                if len(port_bits) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: port {pin} has {len(port_bits)} bits, "
                                       f"connected to {len(bits)}")
                for bit, port_bit in zip(bits, port_bits):
                    if not bit.startswith("<"):
                        table[canonical.get(bit, bit)].append((number, port_bit))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def is_port_bit(self, module, net):
        return net.split("[")[0] in module.ports

    def port_bits(self, module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            return [bit_name(port, index) for index in span(high, low)]
        return [port]

    def pin_direction(self, cell, kind, pin):
        if kind == "module":
            return self.modules[cell].ports.get(pin)
        if kind == "model":
            return self.model_modules[cell].get(pin)
        if kind is None:
            return None
        return self.cells[cell]["pins"].get(pin)

    def net_of(self, module, net):
        return self.canonical[module.name].get(net, net)

    def output_pin_net(self, module, number, pin):
        bits = module.instances[number][2].get(pin, [])
        return self.net_of(module, bits[0]) if len(bits) == 1 else None

    def follow(self, path, net):
        # scan inputs and top scan outputs reached through buffers, inverters and ports
        found = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, inversions = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_at(path)
            if len(self.drivers[module.name].get(net, [])) > 1:
                self.contention.add((self.name_of(path), net))
            port = net.split("[")[0]
            if module.ports.get(port) == "output":
                if not path:
                    if port == "scan_out":
                        found.append(("out", path, net, inversions))
                else:
                    parent = self.module_at(path[:-1])
                    number = path[-1]
                    bits = parent.instances[number][2].get(port, [])
                    port_bits = self.port_bits(module, port)
                    if net in port_bits and len(bits) == len(port_bits):
                        outer = bits[port_bits.index(net)]
                        pending.append((path[:-1], self.net_of(parent, outer), inversions))
            for number, pin in self.loads[module.name].get(net, []):
                cell, _, _ = module.instances[number]
                kind = self.kind(cell)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", path + (number,), None, inversions))
                elif kind in ("buffer", "inverter"):
                    output = next(p for p, d in self.cells[cell]["pins"].items() if d == "output")
                    next_net = self.output_pin_net(module, number, output)
                    if next_net is not None:
                        pending.append((path, next_net, inversions + (kind == "inverter")))
                elif kind == "module":
                    pending.append((path + (number,), self.net_of(self.modules[cell], pin), inversions))
        return found

    def module_at(self, path):
        module = self.modules[self.top]
        for number in path:
            module = self.modules[module.instances[number][0]]
        return module

    def name_of(self, path):
        names = []
        module = self.modules[self.top]
        for number in path:
            cell, name, _ = module.instances[number]
            names.append(name)
            if cell in self.modules:
                module = self.modules[cell]
        return "/".join(names)

    def all_flops(self, path=()):
        module = self.module_at(path)
        for number, (cell, _, _) in enumerate(module.instances):
            kind = self.kind(cell)
            if kind in ("scan", "flop"):
                yield path + (number,), kind
            elif kind == "module":
                yield from self.all_flops(path + (number,))

    def trace(self, index):
        top = self.modules[self.top]
        net = self.net_of(top, bit_name("scan_in", index))
        self.contention = set()
        flops = []
        inversions = 0
        visited = set()
        while True:
            ends = self.follow((), net) if not flops else self.follow(flops[-1][:-1], net)
            if len(ends) != 1:
                place = "scan_in" if not flops else self.name_of(flops[-1])
                listed = ", ".join(self.describe(end) for end in ends) or "nothing"
                return flops, inversions, f"after {place} the chain reaches {listed}"
            kind, path, port_net, steps = ends[0]
            inversions += steps
            if kind == "out":
                if port_net != bit_name("scan_out", index):
                    return flops, inversions, f"the chain ends at {port_net}"
                if self.contention:
                    place, crowded = sorted(self.contention)[0]
                    where = f"{place}/{crowded}" if place else crowded
                    return flops, inversions, f"net {where} on the chain has more than one driver"
                return flops, inversions, None
            if path in visited:
                return flops, inversions, f"the chain loops at {self.name_of(path)}"
            visited.add(path)
            flops.append(path)
            inversions += 1
            module = self.module_at(path[:-1])
            net = self.output_pin_net(module, path[-1], "QN")
            if net is None:
                return flops, inversions, f"{self.name_of(path)} has no QN net"

    def parents(self):
        found = defaultdict(list)
        for module in self.modules.values():
            for number, (cell, _, _) in enumerate(module.instances):
                if cell in self.modules:
                    found[cell].append((module.name, number))
        return found

    def shift_cone(self):
        # only what can reach a scan output, a scan input, a scan enable or a clock
        # pin is kept. a D input cannot change a flop while SE is high, so logic that
        # fed D alone is dropped and D is left undriven. the testbench watches every
        # SE, which makes the cut safe.
        keep = {name: set() for name in self.modules}
        crowded = []
        needed = set()
        pending = []
        parents = self.parents()

        def need(module_name, net):
            module = self.modules[module_name]
            net = self.net_of(module, net)
            if (module_name, net) not in needed:
                needed.add((module_name, net))
                pending.append((module_name, net))

        def keep_instance(module_name, number):
            if number in keep[module_name]:
                return
            keep[module_name].add(number)
            module = self.modules[module_name]
            cell, _, pins = module.instances[number]
            kind = self.kind(cell)
            if kind == "module":
                return
            for pin, bits in pins.items():
                if self.pin_direction(cell, kind, pin) != "input":
                    continue
                if kind == "scan" and pin not in ("SI", "SE", "CLK"):
                    continue
                for bit in bits:
                    if not bit.startswith("<"):
                        need(module_name, bit)

        for name, module in self.modules.items():
            for number, (cell, _, _) in enumerate(module.instances):
                if self.kind(cell) in ("scan", "flop", "module"):
                    keep_instance(name, number)
        for bit in self.port_bits(self.modules[self.top], "scan_out"):
            need(self.top, bit)
        while pending:
            module_name, net = pending.pop()
            module = self.modules[module_name]
            if len(self.drivers[module_name].get(net, [])) > 1:
                crowded.append(f"{module_name}/{net}")
            for number, pin in self.drivers[module_name].get(net, []):
                if number is None:
                    for parent, instance in parents.get(module_name, []):
                        bits = self.modules[parent].instances[instance][2].get(pin.split("[")[0], [])
                        port_bits = self.port_bits(module, pin.split("[")[0])
                        if len(bits) == len(port_bits):
                            outer = bits[port_bits.index(pin)]
                            if not outer.startswith("<"):
                                need(parent, outer)
                    continue
                keep_instance(module_name, number)
                cell = module.instances[number][0]
                if self.kind(cell) == "module":
                    need(cell, pin)
        return keep, sorted(crowded)

    def describe(self, end):
        kind, path, net, _ = end
        return net if kind == "out" else f"{self.name_of(path)}/SI"


def verilog_name(bit):
    if bit.startswith("<"):
        return f"1'b{bit[1]}"
    return bit + " " if bit.startswith("\\") else bit


def write_reduced(design, keep, out):
    paths = []
    for name, module in design.modules.items():
        lines = [f"module {verilog_name(name)} ({', '.join(module.port_order)});"]
        for port in module.port_order:
            width = "[{}:{}] ".format(*module.ranges[port]) if port in module.ranges else ""
            lines.append(f"  {module.ports[port]} {width}{port};")
        used = set()
        body = []
        for number in sorted(keep[name]):
            cell, instance, pins = module.instances[number]
            connections = []
            for pin, bits in pins.items():
                used.update(bits)
                if len(bits) == 1:
                    connections.append(f".{pin}({verilog_name(bits[0])})")
                else:
                    connections.append(f".{pin}({{{', '.join(verilog_name(bit) for bit in bits)}}})")
            body.append(f"  {cell} {verilog_name(instance)} ({', '.join(connections)});")
        for left, right in module.aliases:
            used.update((left, right))
            body.append(f"  assign {verilog_name(left)} = {verilog_name(right)};")

        # scan and clock gate enables, watched by the testbench
        enables = sorted({pins["SE"][0] for cell, _, pins in module.instances
                          if design.kind(cell) in ("scan", "gate") and len(pins.get("SE", [])) == 1})
        names = ", ".join(verilog_name(bit) for bit in enables) or "1'b1"
        body.append(f"  wire scan_enable_check = &{{{names}}};")
        declared = set()
        for bit in sorted(used):
            if bit.startswith("<"):
                continue
            base = bit.split(" [")[0] if bit.startswith("\\") else bit.split("[")[0]
            if base in module.ports or base in declared:
                continue
            declared.add(base)
            if base in module.ranges:
                lines.append("  wire [{}:{}] {};".format(*module.ranges[base], base))
            else:
                lines.append(f"  wire {verilog_name(base)};")
        path = Path(out) / f"{name}.v"
        path.write_text("\n".join(lines + body + ["endmodule", ""]))
        paths.append(str(path.resolve()))
    return paths


def region(design, path):
    return design.name_of(path[:1]) if len(path) > 1 else design.top


def stream(chain, longest):
    # walking one, alternating and pseudo-random bursts, flush
    bits = [0] * chain + [1] + [0] * (longest + 1)
    bits += [(position + chain) % 2 for position in range(64)]
    state = 0xACE1 ^ (chain * 0x1F35)
    for _ in range(64):
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    bits += [0] * (longest + 2)
    return bits


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    model_modules = read_models(arguments.models)
    cells = read_liberty(arguments.liberty)
    design = Design(modules, cells, model_modules)
    top = modules[design.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise NetlistError(f"{design.top} has no scan_in or scan_out bus")
    chain_count = top.ranges["scan_in"][0] + 1

    # cell models, and empty ones for cells without pins
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    missing = []
    models = []
    for cell in sorted(used):
        if cell in modules or cell in model_modules:
            continue
        if cell in cells:
            models.append(cell_model(cell, cells[cell]))
            continue
        connected = any(pins for module in modules.values() for name, _, pins in module.instances if name == cell)
        if connected:
            missing.append(cell)
        else:
            models.append(f"module {cell};\nendmodule")
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    (out / "cells.v").write_text("\n\n".join(models) + "\n")

    # the shift cone, written out for simulation
    keep, crowded = design.shift_cone()
    reduced = Path(out) / "cone"
    reduced.mkdir(exist_ok=True)
    for stale in reduced.glob("*.v"):
        stale.unlink()
    cone_files = write_reduced(design, keep, reduced)
    kept = sum(len(numbers) for numbers in keep.values())
    total = sum(len(module.instances) for module in modules.values())
    print(f"shift cone: {kept} of {total} instances in {len(modules)} modules")

    # structural walk of every chain
    chains = []
    on_chain = set()
    for index in range(chain_count):
        flops, inversions, problem = design.trace(index)
        on_chain.update(flops)
        regions = sorted({region(design, path) for path in flops})
        chains.append({"index": index, "length": len(flops), "inversions": inversions - len(flops),
                       "polarity": inversions % 2, "regions": regions, "problem": problem})
    everything = list(design.all_flops())
    unscanned = [path for path, kind in everything if kind != "scan"]
    off_chain = [path for path, kind in everything if kind == "scan" and path not in on_chain]
    if design.top == "mardan_tc":
        for chain in chains:
            expected = TOP_REGIONS[chain["index"]]
            if chain["problem"] is None and chain["regions"] != [expected]:
                chain["problem"] = f"flops in {', '.join(chain['regions'])}, expected in {expected}"
    longest = max([chain["length"] for chain in chains] + [len(everything) // max(chain_count, 1)])

    # shift data, testbench and expectations
    patterns = [stream(chain, longest) for chain in range(chain_count)]
    cycles = len(patterns[0]) + chain_count
    patterns = [bits + [0] * (cycles - len(bits)) for bits in patterns]
    with open(out / "stream.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_testbench(out, design, top, chain_count, cycles)
    summary = {"top": design.top, "chains": chains, "cone": cone_files, "longest": longest, "cycles": cycles,
               "flops": len(everything),
               "unscanned": [design.name_of(path) for path in unscanned[:20]], "unscanned_count": len(unscanned),
               "off_chain": [design.name_of(path) for path in off_chain[:20]], "off_chain_count": len(off_chain),
               "crowded": crowded, "patterns": patterns}
    (out / "chains.json").write_text(json.dumps(summary))
    print(f"{design.top}: {len(everything)} flops, {chain_count} chains, {cycles} shift cycles")
    return 0


def instance_paths(design, path, module_name):
    yield path
    for cell, name, _ in design.modules[module_name].instances:
        if cell in design.modules:
            yield from instance_paths(design, f"{path}.{verilog_name(name)}", cell)


def write_testbench(out, design, top, chain_count, cycles):
    connections = []
    for port in top.port_order:
        direction = top.ports[port]
        if port == "scan_out":
            connections.append(f"    .scan_out(scan_out)")
        elif port == "scan_in":
            connections.append(f"    .scan_in(scan_in)")
        elif port == "clk":
            connections.append(f"    .clk(clk)")
        elif port in ("test_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    port_list = ",\n".join(connections)
    enables = " & ".join(f"{path}.scan_enable_check" for path in instance_paths(design, "dut", design.top))
    text = f"""`timescale 1ns/1ps
module scan_tb;
  logic clk = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [{cycles}];
  integer cycle;
  integer trace;

  {design.top} dut (
{port_list}
  );

  always #5 clk = ~clk;

  // data changes on the falling edge, and scan_out is sampled 1 ns later
  initial begin
    $readmemb("{(out / "stream.mem").resolve()}", pattern);
    trace = $fopen("{(out / "shift.trace").resolve()}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1;
      $fwrite(trace, "%b %b\\n", scan_out, {enables});
    end
    $fclose(trace);
    $display("shift done after %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    (out / "scan_tb.sv").write_text(text)


def check(arguments):
    out = Path(arguments.out)
    summary = json.loads((out / "chains.json").read_text())
    chains = summary["chains"]
    trace_path = out / "shift.trace"
    rows = [row.split() for row in trace_path.read_text().splitlines()] if trace_path.exists() else []
    lines = [row[0] for row in rows if len(row) == 2]
    failed = []
    if len(lines) != summary["cycles"]:
        failed.append(f"shift trace has {len(lines)} of {summary['cycles']} cycles")
    low = [cycle for cycle, row in enumerate(rows) if len(row) == 2 and row[1] != "1"]
    if low:
        failed.append(f"a scan enable is not high in {len(low)} cycles, first in cycle {low[0]}")
    print(f"{'chain':>5}  {'region':<10} {'flops':>6} {'inverters':>9} {'measured':>8} {'polarity':>9}  result")
    for chain in chains:
        index = chain["index"]
        sent = "".join(str(bit) for bit in summary["patterns"][index])
        inverted = sent.translate(str.maketrans("01", "10"))
        seen = "".join(line[-1 - index] for line in lines) if len(lines) == summary["cycles"] else ""
        measured = None
        polarity = None
        # the window must hold every bit shifted in before the flush
        for delay in range(min(len(seen), summary["longest"] + 2)):
            window = seen[delay:]
            if window == sent[:len(window)]:
                measured, polarity = delay, 0
                break
            if window == inverted[:len(window)]:
                measured, polarity = delay, 1
                break
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if measured is None:
            problems.append("scan_out never returns the shifted data")
        else:
            if measured != chain["length"]:
                problems.append(f"delay {measured} cycles against {chain['length']} flops")
            if polarity != chain["polarity"]:
                problems.append(f"polarity {polarity} against {chain['polarity']} from the netlist")
        region_text = ",".join(chain["regions"]) or "-"
        polarity_text = "-" if polarity is None else ("inverted" if polarity else "true")
        measured_text = "-" if measured is None else str(measured)
        verdict = "ok" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:>5}  {region_text:<10} {chain['length']:>6} {chain['inversions']:>9} "
              f"{measured_text:>8} {polarity_text:>9}  {verdict}")
        if problems:
            failed.append(f"chain {index}")
    if summary["unscanned_count"]:
        failed.append(f"{summary['unscanned_count']} flops without scan, e.g. {summary['unscanned'][0]}")
    if summary["crowded"]:
        failed.append(f"{len(summary['crowded'])} nets of the shift cone have more than one driver, "
                      f"e.g. {summary['crowded'][0]}")
    if summary["off_chain_count"]:
        failed.append(f"{summary['off_chain_count']} scan flops on no chain, e.g. {summary['off_chain'][0]}")
    stitched = sum(chain["length"] for chain in chains)
    print(f"{summary['top']}: {stitched} of {summary['flops']} flops on {len(chains)} chains")
    if failed:
        print(f"FAIL scan {summary['top']}: {'; '.join(failed)}")
        return 1
    print(f"PASS scan {summary['top']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--out", required=True)
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--models", nargs="*", default=[])
    setup.add_argument("--netlist", nargs="+", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
