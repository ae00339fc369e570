#!/usr/bin/env python3
# Pass-through latency check
import argparse
import gzip
import re
import sys

# Targets of the specification: the interface description gives 10 cycles for every bit, within
# the specification's limit of 11, the same for every bit.
BUS_IN = "pt_in_data"
BUS_OUT = "pt_out_data"
WIDTH = 264
CYCLES = 10
MOST_CYCLES = 11

# Scan inputs and outputs carry no functional data: the kit's scan flops take scan data on SI,
# and the chains leave through scan_out ports and enter tiles on scan_in.
SCAN_PINS = {"SI"}
SCAN_PORT = re.compile(r"^scan_(in|out)\b")


class Unreadable(Exception):
    pass


class PathFault(Exception):
    def __init__(self, category, message):
        super().__init__(message)
        self.category = category


# Boolean functions of the Liberty views
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Unreadable(f"unreadable function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"unreadable function {text}")
    return tree


def evaluate(tree, values):
    operator = tree[0]
    if operator == "const":
        return tree[1]
    if operator == "var":
        if tree[1] not in values:
            raise Unreadable(f"function refers to {tree[1]}, which is not a pin or state")
        return values[tree[1]]
    if operator == "not":
        return 1 - evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[operator]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "ff": [], "other_state": False})
                    elif kind == "pin" and len(stack) == 3 and cell is not None:
                        pin = cell["pins"].setdefault(name, {})
                    elif kind == "ff" and len(stack) == 3 and cell is not None:
                        cell["ff"].append({"states": [part.strip() for part in name.split(",")]})
                    elif kind in ("latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                        cell["other_state"] = True
                    continue
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack[-1] == "pin" and len(stack) == 3 and key in ("direction", "function"):
                        pin[key] = value
                    elif stack[-1] == "ff" and len(stack) == 3 and key in ("next_state", "clocked_on", "clear", "preset"):
                        cell["ff"][-1][key] = value
                    elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                        cell["other_state"] = True
                for _ in range(line.count("{") - (1 if group else 0)):
                    stack.append("group")
                for _ in range(line.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None
    return {name: classify(name, cell) for name, cell in cells.items()}


def classify(name, cell):
    """Kind, pin directions, and for a buffer or flop its data pin, outputs and their inversion."""
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    result = {"kind": "logic", "inputs": set(inputs), "outputs": set(outputs), "invert": {}}
    if cell["other_state"] or len(cell["ff"]) > 1:
        result["kind"] = "state"
        return result
    if cell["ff"]:
        flop = cell["ff"][0]
        if "next_state" not in flop or "clocked_on" not in flop or len(flop["states"]) != 2:
            raise Unreadable(f"{name}: flop without next_state or clocked_on")
        clock = parse_function(flop["clocked_on"])
        if clock[0] != "var":
            result["kind"] = "state"
            result["note"] = f"clocked on {flop['clocked_on']}"
            return result
        state = parse_function(flop["next_state"])
        fixed = variables(clock) | set().union(*(variables(parse_function(flop[key]))
                                                 for key in ("clear", "preset") if key in flop))
        candidates = [pin for pin in inputs if pin not in fixed]

        # The data pin is the one that the next state follows while every other input is 0,
        # which leaves a scan flop in functional mode.
        data = []
        for candidate in candidates:
            values = {pin: 0 for pin in candidates}
            low = evaluate(state, values)
            values[candidate] = 1
            high = evaluate(state, values)
            if low != high:
                data.append((candidate, high == 0))
        if len(data) != 1:
            result["kind"] = "state"
            result["note"] = "no single data pin"
            return result
        result.update(kind="flop", data=data[0][0])
        stored, complement = flop["states"]
        for pin in outputs:
            function = parse_function(pins[pin].get("function", "0"))
            level = {stored: 1, complement: 0} if not data[0][1] else {stored: 0, complement: 1}
            result["invert"][pin] = evaluate(function, level) == 0
        return result
    if len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = parse_function(pins[outputs[0]]["function"])
        low = evaluate(function, {inputs[0]: 0})
        high = evaluate(function, {inputs[0]: 1})
        if low != high:
            result.update(kind="buffer", data=inputs[0])
            result["invert"][outputs[0]] = high == 0
    return result


def read_lef_pins(paths):
    """Pin directions of macros, for cells that have no Liberty view here."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = macros.setdefault(words[1], {})
                elif macro is not None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro is not None and pin and words[0] == "DIRECTION" and len(words) > 1:
                    macro[pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Gate-level Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def shown(name):
    return name.lstrip("\\")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def number():
        nonlocal position
        token = tokens[position]
        if not token.isdigit():
            raise Unreadable(f"{path}: expected a number, found '{token}'")
        position += 1
        return int(token)

    def declared_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        position += 1
        high = number()
        expect(":")
        low = number()
        expect("]")
        return high, low

    def indices(span):
        high, low = span
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(module):
        """Bits of one expression, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = expression(module)
                expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(expression(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        constant = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
        if constant:
            position += 1
            width = int(constant.group(1) or 32)
            digits = constant.group(3).replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            if re.search(r"[xXzZ?]", digits):
                return ["const:x"] * width
            value = int(digits, base)
            return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if token.isdigit():
            position += 1
            return [f"const:{(int(token) >> bit) & 1}" for bit in range(31, -1, -1)]
        if not re.match(r"[\\A-Za-z_]", token):
            raise Unreadable(f"{path}: unreadable expression at '{token}'")
        position += 1
        name = token
        if tokens[position] == "[":
            position += 1
            high = number()
            if tokens[position] == ":":
                position += 1
                low = number()
                expect("]")
                return [bit_name(name, index) for index in indices((high, low))]
            expect("]")
            return [bit_name(name, high)]
        span = module.ranges.get(name)
        if span is None:
            return [name]
        return [bit_name(name, index) for index in indices(span)]

    def declaration(module, direction):
        nonlocal position
        if tokens[position] in ("wire", "reg", "logic"):
            position += 1
        span = declared_range()
        while True:
            name = tokens[position]
            position += 1
            if span is not None:
                module.ranges[name] = span
            if direction != "wire":
                module.ports[name] = (direction, span)
            if tokens[position] != ",":
                break
            position += 1
            if tokens[position] in ("input", "output", "inout", ")"):
                break

    while position < len(tokens):
        if tokens[position] != "module":
            raise Unreadable(f"{path}: expected a module, found '{tokens[position]}'")
        position += 1
        module = Module(tokens[position])
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in ("input", "output", "inout"):
                    direction = tokens[position]
                    position += 1
                    declaration(module, direction)
                else:
                    position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                declaration(module, keyword)
                expect(";")
            elif keyword == "assign":
                position += 1
                while True:
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    if len(left) != len(right):
                        raise Unreadable(f"{path}: assign of {len(right)} bits to {len(left)}")
                    module.aliases.extend(zip(left, right))
                    if tokens[position] != ",":
                        break
                    position += 1
                expect(";")
            else:
                master = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        raise Unreadable(f"{path}: {shown(name)} is connected by position")
                    position += 1
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((master, name, connections))
        position += 1
        modules[module.name] = module
    return modules


class Design:
    def __init__(self, modules, cells, lef_pins):
        self.modules = modules
        self.cells = cells
        self.lef_pins = lef_pins
        self.graphs = {}
        self.memo = {}

    def pin_bits(self, master, pin):
        """Bit names of an instance pin, most significant first, and their direction."""
        if master in self.modules:
            port = self.modules[master].ports.get(pin)
            if port is None:
                raise Unreadable(f"module {master} has no port {pin}")
            direction, span = port
            if span is None:
                return [pin], direction
            high, low = span
            step = -1 if high >= low else 1
            return [bit_name(pin, index) for index in range(high, low + step, step)], direction
        cell = self.cells.get(master)
        if cell is not None and pin in cell["inputs"]:
            return [pin], "input"
        if cell is not None and pin in cell["outputs"]:
            return [pin], "output"

        # Take bus pins, as of the SRAM, from the LEF view
        pins = self.lef_pins.get(master)
        if pins is None:
            raise Unreadable(f"no Liberty, LEF or module gives the pins of {master}")
        if pin in pins:
            return [pin], pins[pin]
        bits = sorted(((int(match.group(1)), name) for name in pins
                       for match in [re.match(re.escape(pin) + r"\[(\d+)\]$", name)] if match), reverse=True)
        if not bits:
            raise Unreadable(f"{master} has no pin {pin}")
        directions = {pins[name] for _, name in bits}
        return [name for _, name in bits], directions.pop() if len(directions) == 1 else "inout"

    def graph(self, module_name):
        """Loads of every net of a module, and the net at every instance pin."""
        if module_name in self.graphs:
            return self.graphs[module_name]
        module = self.modules[module_name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        pin_net = {}
        for number, (master, name, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                if not bits:
                    continue
                pins, direction = self.pin_bits(master, pin)
                if len(pins) != len(bits):
                    raise Unreadable(f"{module_name}: {shown(name)}.{pin} has {len(bits)} bits for {len(pins)}")
                for pin_bit, net in zip(pins, bits):
                    net = find(net)
                    pin_net[(number, pin_bit)] = net
                    if direction in ("input", "inout"):
                        loads.setdefault(net, []).append((number, pin_bit))
        ports = {}
        for port, (direction, span) in module.ports.items():
            high, low = span if span else (None, None)
            names = [port] if span is None else [bit_name(port, index) for index in
                                                 range(high, low + (-1 if high >= low else 1), -1 if high >= low else 1)]
            for bit in names:
                ports[bit] = (direction, find(bit))
                if direction in ("output", "inout"):
                    loads.setdefault(find(bit), []).append(("port", bit))
        self.graphs[module_name] = (loads, pin_net, ports)
        return self.graphs[module_name]

    def idle_sink(self, module_name, sink, depth=0):
        """True for a sink that carries no functional data: a scan input or output, or a cell
        without outputs."""
        loads, pin_net, _ = self.graph(module_name)
        number, pin = sink
        if number == "port":
            return bool(SCAN_PORT.match(pin))
        master = self.modules[module_name].instances[number][0]
        if master in self.modules:
            return bool(SCAN_PORT.match(pin))
        cell = self.cells.get(master)
        if cell is None:
            return False
        if not cell["outputs"] or (cell["kind"] == "flop" and pin in SCAN_PINS):
            return True

        # A buffer that feeds only scan inputs is part of the chain
        if cell["kind"] == "buffer" and depth < 8:
            output = next(iter(cell["outputs"]))
            net = pin_net.get((number, output))
            sinks = loads.get(net, []) if net else []
            return bool(sinks) and all(self.idle_sink(module_name, other, depth + 1) for other in sinks)
        return False

    def functional_sinks(self, module_name, net):
        loads, _, _ = self.graph(module_name)
        return [sink for sink in loads.get(net, []) if not self.idle_sink(module_name, sink)]

    def trace_port(self, module_name, port_bit):
        """Path inside a module from an input port bit to an output port bit."""
        key = (module_name, port_bit)
        if key not in self.memo:
            _, _, ports = self.graph(module_name)
            if port_bit not in ports or ports[port_bit][0] != "input":
                raise PathFault("no-path", f"{module_name} has no input port {port_bit}")
            try:
                self.memo[key] = self.follow(module_name, ports[port_bit][1], f"{module_name}.{port_bit}")
            except PathFault as fault:
                self.memo[key] = fault
        if isinstance(self.memo[key], PathFault):
            raise self.memo[key]
        return self.memo[key]

    def follow(self, module_name, net, origin):
        module = self.modules[module_name]
        _, pin_net, _ = self.graph(module_name)
        flops = []
        inversions = 0
        buffers = 0
        visited = set()
        while True:
            if net in visited:
                raise PathFault("loop", f"{origin} comes back to net {shown(net)}")
            visited.add(net)
            if net.startswith("const:"):
                raise PathFault("no-path", f"{origin} is tied to a constant")
            sinks = self.functional_sinks(module_name, net)
            if not sinks:
                raise PathFault("no-path", f"{origin} ends at net {shown(net)}, which drives nothing")
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else f"{shown(module.instances[sink[0]][1])}.{sink[1]}"
                                  for sink in sinks[:4])
                raise PathFault("fork", f"{origin} forks at net {shown(net)} to {len(sinks)} loads: {names}")
            number, pin = sinks[0]
            if number == "port":
                return {"end": pin, "flops": flops, "inversions": inversions, "buffers": buffers}
            master, name, _ = module.instances[number]

            # Enter a tile copy through its own path
            if master in self.modules:
                inner = self.trace_port(master, pin)
                flops = flops + [(shown(name) if place == "top" else f"{shown(name)}/{place}", flop)
                                 for place, flop in inner["flops"]]
                inversions += inner["inversions"]
                buffers += inner["buffers"]
                net = pin_net.get((number, inner["end"]))
                if net is None:
                    raise PathFault("no-path", f"{origin} leaves {shown(name)} at {inner['end']}, which is unconnected")
                continue

            cell = self.cells.get(master)
            if cell is None:
                raise PathFault("logic", f"{origin} reaches {master} {shown(name)}, which has no Liberty view")
            if cell["kind"] not in ("buffer", "flop"):
                note = f" ({cell['note']})" if "note" in cell else ""
                raise PathFault("logic", f"{origin} passes {cell['kind']} cell {master} {shown(name)}{note}")
            if pin != cell["data"]:
                raise PathFault("logic", f"{origin} reaches pin {pin} of {master} {shown(name)}, not its data pin")
            if cell["kind"] == "flop":
                flops.append(("top", shown(name)))
            else:
                buffers += 1
            onward = [(pin_net[(number, output)], cell["invert"][output]) for output in sorted(cell["outputs"])
                      if (number, output) in pin_net]
            onward = [(next_net, invert) for next_net, invert in onward if self.functional_sinks(module_name, next_net)]
            if not onward:
                raise PathFault("no-path", f"{origin} ends at {shown(name)}, whose output drives nothing")
            if len(onward) > 1:
                raise PathFault("fork", f"{origin} forks at the outputs of {shown(name)}")
            net, invert = onward[0]
            inversions += int(invert)


def bits(count):
    return f"{count} bit" if count == 1 else f"{count} bits"


def main():
    parser = argparse.ArgumentParser(description="Counts the flops on every bit of the pass-through bus.")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--top-module", default="ags_shard")
    parser.add_argument("--tile", action="append", default=[], help="netlists of the hardened blocks")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty views of the cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF views of the macros")
    parser.add_argument("--width", type=int, default=WIDTH)
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated categories; passes only if exactly these fail")
    arguments = parser.parse_args()

    failures = {}

    def fail(category, message):
        failures.setdefault(category, []).append(message)
        if len(failures[category]) <= 8:
            print(f"passthrough: FAIL {category}: {message}")

    try:
        print(f"passthrough: {len(arguments.liberty)} Liberty files")
        cells = read_liberty(arguments.liberty)
        lef_pins = read_lef_pins(arguments.lef)
        # Take each block from its own netlist, not from an empty copy in the top's
        modules = {}
        for path in arguments.tile + [arguments.top]:
            read = read_netlist(path)
            print(f"passthrough: read {path}: modules " +
                  ", ".join(f"{name} ({len(module.instances)} instances)" for name, module in read.items()))
            for name, module in read.items():
                modules.setdefault(name, module)
        if arguments.top_module not in modules:
            raise Unreadable(f"no module {arguments.top_module} in {arguments.top}")
        design = Design(modules, cells, lef_pins)
        top = modules[arguments.top_module]
        copies = {}
        for master, name, _ in top.instances:
            if master in modules:
                copies.setdefault(master, []).append(shown(name))
        for master, names in copies.items():
            print(f"passthrough: {len(names)} copies of {master}: {' '.join(names)}")

        # Check the bus widths
        widths = {}
        for bus in (BUS_IN, BUS_OUT):
            port = top.ports.get(bus)
            if port is None or port[1] is None:
                raise Unreadable(f"{arguments.top_module} has no bus {bus}")
            widths[bus] = abs(port[1][0] - port[1][1]) + 1
            if widths[bus] != arguments.width:
                fail("width", f"{bus} has {widths[bus]} bits, not {arguments.width}")

        # Follow every bit from port to port
        counts = {}
        routes = {}
        for index in range(widths[BUS_IN]):
            source = bit_name(BUS_IN, index)
            try:
                path = design.trace_port(arguments.top_module, source)
            except PathFault as fault:
                fail(fault.category, f"bit {index}: {fault}")
                continue
            if path["end"] != bit_name(BUS_OUT, index):
                fail("bit", f"bit {index} leaves at {path['end']}, not at {bit_name(BUS_OUT, index)}")
                continue
            if path["inversions"] % 2:
                fail("polarity", f"bit {index} is inverted ({path['inversions']} inversions)")
            count = len(path["flops"])
            if index == 0:
                print(f"passthrough: bit 0 passes {count} flops and {path['buffers']} buffers and inverters, "
                      f"{path['inversions']} inversions: " + ", ".join(f"{place}/{flop}" if place != "top" else flop
                                                                      for place, flop in path["flops"]))
            counts.setdefault(count, []).append(index)
            route = []
            for place, _ in path["flops"]:
                if route and route[-1][0] == place:
                    route[-1][1] += 1
                else:
                    route.append([place, 1])
            routes.setdefault(" ".join(f"{name} {number}" for name, number in route), []).append(index)
        print("passthrough: flops per bit: " + ", ".join(f"{count} on {bits(len(members))}"
                                                        for count, members in sorted(counts.items())))
        for route, members in sorted(routes.items(), key=lambda item: -len(item[1])):
            print(f"passthrough: {bits(len(members))}, flops by place: {route}")
        for count, members in sorted(counts.items()):
            if count != CYCLES:
                fail("count", f"{count} cycles on {bits(len(members))} (such as bit {members[0]}), not the "
                     f"interface description's {CYCLES}")
            if count > MOST_CYCLES:
                fail("latency", f"{count} cycles on {bits(len(members))} (such as bit {members[0]}), over the "
                     f"specification's limit of {MOST_CYCLES}")
        print(f"passthrough: {sum(len(members) for members in counts.values())} of {widths[BUS_IN]} bits "
              f"reach their own output bit")
    except (Unreadable, OSError, IndexError, ValueError) as error:
        fail("unreadable", str(error) or type(error).__name__)

    for category, messages in failures.items():
        if len(messages) > 8:
            print(f"passthrough: FAIL {category}: {len(messages) - 8} more")
    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        if set(failures) != expected:
            print(f"passthrough: FAIL the bad input should fail {sorted(expected)} and failed {sorted(failures)}")
            return 1
        print(f"passthrough: PASS the bad input failed {sorted(expected)} as it should")
        return 0
    if failures:
        print(f"passthrough: FAIL {sum(len(messages) for messages in failures.values())} failures")
        return 1
    print(f"passthrough: PASS every bit takes {CYCLES} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
