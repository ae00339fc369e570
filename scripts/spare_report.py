#!/usr/bin/env python3
# Spare cell inventory
import argparse
import csv
import json
import re
import sys
import time
from pathlib import Path

BOUND_UM = 25.0
ROLES = {
    "nand2_0": "NAND2", "nand2_1": "NAND2", "nor2_0": "NOR2", "nor2_1": "NOR2",
    "inv_0": "INV", "inv_1": "INV", "aoi21": "AOI21", "oai21": "OAI21", "xor2": "XOR2",
    "buf": "BUF", "flop_0": "SDFH", "flop_1": "SDFH", "tielo": "TIELO", "tiehi": "TIEHI",
}
KINDS = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "AOI21": "aoi21", "OAI21": "oai21",
         "XOR2": "xor2", "BUF": "buf", "SDFH": "flop", "TIELO": "tielo", "TIEHI": "tiehi"}
HIGH_ROLES = {"nand2_0", "nand2_1", "oai21"}
TIE_ROLES = {"tielo": "low", "tiehi": "high"}
FLOP_ROLES = {"flop_0", "flop_1"}
SCAN_PORTS = {"tile": ["scan_out"], "top": ["scan_out[8]", "scan_out[9]"]}
CHAIN_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FUNCTION = re.compile(r"^([A-Z][A-Z0-9]*)x")
USED_HEADER = ["instance", "cluster", "master", "function", "register"]
CATEGORIES = ("unreadable", "cluster", "fixed", "floating", "tie", "output", "flop", "chain", "used",
              "distance")

# DEF sections and header statements
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
NET_ATTRIBUTES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                  "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "WEIGHT", "PROPERTY"}
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)|(\+)|(;)|(\S+)")
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


class Unreadable(Exception):
    pass


def say(message):
    print(f"spares: {message}", flush=True)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master.split("_")[0]


# Read the cell and block LEFs

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot open LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = None
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    macros[name]["pins"][pin] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:])
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE or CLASS")
    return macros


def cell_type(macro):
    """block, fill, tap or standard"""
    kind = macro["class"]
    if not kind.startswith("CORE"):
        return "block"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    return "standard"


# Read the DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.skipped = {"fill": 0, "tap": 0}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path, macros):
    layout = Layout(path)
    section = None
    declared = 0
    statements = 0
    statement = []
    net = None
    net_phase = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: text after END DESIGN")
            where = f"{path}:{number}"

            # Header statements and section starts
            if section is None:
                if statement:
                    statement.append(text)
                    if text.endswith(";"):
                        header_statement(layout, " ".join(statement), where)
                        statement = []
                    continue
                words = text.split()
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
                    section = keyword
                    statements = 0
                    if keyword == "PROPERTYDEFINITIONS":
                        declared = None
                    elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        declared = int(words[1])
                    else:
                        raise Unreadable(f"{where}: unreadable section start: {text[:80]}")
                elif keyword in HEADER_STATEMENTS:
                    if text.endswith(";"):
                        header_statement(layout, text, where)
                    else:
                        statement = [text]
                else:
                    raise Unreadable(f"{where}: unknown statement {keyword}")
                continue

            # Section end
            if text.startswith("END ") and text.split() == ["END", section]:
                if statement or net is not None:
                    raise Unreadable(f"{where}: END {section} inside a statement")
                if declared is not None and statements != declared:
                    raise Unreadable(f"{where}: {section} declares {declared} entries and holds {statements}")
                section = None
                continue

            # Nets, where the wiring is skipped line by line
            if section == "NETS":
                if net is None:
                    if not text.startswith("- "):
                        raise Unreadable(f"{where}: a net must start with '-': {text[:80]}")
                    words = text.split(None, 2)
                    net = unescape(words[1])
                    if net in layout.nets:
                        raise Unreadable(f"{where}: net {net} is listed twice")
                    layout.nets[net] = []
                    net_phase = "pins"
                    text = words[2] if len(words) > 2 else ""
                if net_phase == "pins":
                    net_phase = net_connections(layout, net, text, where)
                elif text[0] == "+":
                    net_phase = net_attribute(text, where)
                elif text.endswith(";"):
                    net_phase = "end"
                if net_phase == "end":
                    statements += 1
                    net = None
                continue

            # Other sections, one statement at a time
            if not statement and not (text.startswith("-") or section == "PROPERTYDEFINITIONS"):
                raise Unreadable(f"{where}: a {section} entry must start with '-': {text[:80]}")
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            statements += 1
            if section == "COMPONENTS":
                add_component(layout, whole, macros, where)
            elif section == "PINS":
                add_port(layout, whole, where)
    if not ended:
        raise Unreadable(f"{path} ends without END DESIGN")
    if layout.units is None or layout.die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if not layout.components:
        raise Unreadable(f"{path} has no standard cells")
    for name, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in layout.ports:
                    raise Unreadable(f"net {name} names port {pin}, which PINS does not hold")
            elif instance not in layout.components:
                raise Unreadable(f"net {name} names instance {instance}, which COMPONENTS does not hold "
                                 "as a cell with pins")
            elif pin not in macros[layout.components[instance]["master"]]["pins"]:
                raise Unreadable(f"net {name} names pin {pin} of {instance}, which its LEF does not have")
    return layout


def header_statement(layout, text, where):
    words = text.replace(";", " ").split()
    if words[0] == "DESIGN" and len(words) > 1:
        layout.design = words[1]
    elif words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
            raise Unreadable(f"{where}: unreadable UNITS: {text}")
        layout.units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
        if len(numbers) < 4 or len(numbers) % 2:
            raise Unreadable(f"{where}: unreadable DIEAREA: {text}")
        xs, ys = numbers[0::2], numbers[1::2]
        layout.die = (min(xs), min(ys), max(xs), max(ys))


def net_connections(layout, net, text, where):
    """Phase after the text: pins, attributes or end."""
    for match in CONNECTION.finditer(text):
        instance, pin, plus, end, other = match.groups()
        if instance is not None:
            instance, pin = unescape(instance), unescape(pin)
            layout.nets[net].append((instance, pin))
            key = (instance, pin)
            if instance != "PIN":
                if key in layout.pin_net:
                    raise Unreadable(f"{where}: {instance}/{pin} is on nets {layout.pin_net[key]} and {net}")
                layout.pin_net[key] = net
        elif plus:
            return net_attribute(text[match.start():], where)
        elif end:
            if text[match.end():].strip():
                raise Unreadable(f"{where}: text after the end of net {net}")
            return "end"
        else:
            raise Unreadable(f"{where}: unreadable pin of net {net}: {other}")
    return "pins"


def net_attribute(text, where):
    words = text[1:].split()
    if not words or words[0] not in NET_ATTRIBUTES:
        raise Unreadable(f"{where}: unknown net attribute: {text[:80]}")
    return "end" if text.endswith(";") else "wiring"


def add_component(layout, text, macros, where):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"{where}: unreadable component: {text[:80]}")
    name, master = unescape(words[1]), words[2]
    macro = macros.get(master)
    if macro is None:
        raise Unreadable(f"{where}: no LEF holds {master}, the master of {name}")
    kind = cell_type(macro)
    if kind in ("fill", "tap"):
        layout.skipped[kind] += 1
        return
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{where}: unreadable component {name}: {' '.join(words[index:index + 4])}")
        keyword = words[index + 1]
        if keyword in PLACEMENT:
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable(f"{where}: unreadable place of {name}")
            status = keyword
            x, y = int(words[index + 3]) / layout.units, int(words[index + 4]) / layout.units
            orient = words[index + 6]
        elif keyword == "UNPLACED":
            status = keyword
        index += 2
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    if name in layout.components:
        raise Unreadable(f"{where}: component {name} is listed twice")
    layout.components[name] = {"master": master, "kind": kind, "status": status, "x": x, "y": y,
                                "orient": orient}


def add_port(layout, text, where):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{where}: unreadable pin: {text[:80]}")
    name = unescape(words[1])
    direction = None
    net = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "NET":
            net = unescape(words[index + 1])
    layout.ports[name] = {"direction": direction, "net": net}


# Geometry

def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area_of(component, macros):
    width, height = macros[component["master"]]["size"]
    return width * height


# Connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def direction(self, instance, pin):
        if instance == "PIN":
            direction = self.layout.ports[pin]["direction"]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        return self.macros[self.layout.components[instance]["master"]]["pins"][pin]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def loads(self, net, source):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if (instance, pin) != source]

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def is_tie(self, net):
        for instance, _ in self.drivers(net):
            if instance != "PIN" and function_of(self.master(instance)).startswith("TIE"):
                return True
        return False

    def signal_pins(self, instance, direction):
        pins = self.macros[self.master(instance)]["pins"]
        return [pin for pin, way in pins.items()
                if way == direction and pin not in ("VDD", "VSS")]


def pin_name(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


# Spare clusters

class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, category, message):
        self.faults.append((category, message))
        print(f"spares: FAIL {category}: {message}", flush=True)

    def note(self, message):
        self.notes.append(message)
        say(f"note: {message}")


def find_clusters(layout, level, report):
    pattern = re.compile(rf"^{level}_spare_(\d{{3}})_(\w+)$")
    clusters = {}
    for name, component in layout.components.items():
        if not name.startswith(f"{level}_spare_"):
            continue
        match = pattern.match(name)
        if not match or match.group(2) not in ROLES:
            report.fault("cluster", f"{name} ({component['master']}) is named as a spare but has no known role")
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return clusters


def judge_cluster(number, roles, layout, macros, used, report):
    cluster = {"number": number, "cells": [], "complete": True, "used": False}
    for role in ROLES:
        if role not in roles:
            report.fault("cluster", f"cluster {number} has no {role}")
            cluster["complete"] = False
    boxes = []
    for role, name in sorted(roles.items(), key=lambda item: list(ROLES).index(item[0])):
        component = layout.components[name]
        function = function_of(component["master"])
        if function != ROLES[role]:
            report.fault("cluster", f"{name} is {component['master']}, not a {ROLES[role]} cell")
            cluster["complete"] = False
        if component["status"] == "UNPLACED":
            report.fault("fixed", f"{name} is not placed")
            cluster["complete"] = False
        else:
            boxes.append(box_of(component, macros))
        cluster["used"] |= name in used
        cluster["cells"].append({"instance": name, "role": role, "master": component["master"],
                                 "x_um": component["x"], "y_um": component["y"], "orient": component["orient"],
                                 "status": component["status"], "used": name in used,
                                 "area_um2": area_of(component, macros)})
    if boxes:
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        cluster["centre_um"] = centre_of(box)
    else:
        cluster["centre_um"] = None
    cluster["full"] = cluster["complete"] and not cluster["used"]
    cluster["state"] = "full" if cluster["full"] else ("used" if cluster["complete"] else "incomplete")
    return cluster


def judge_status(cluster, statuses, report):
    for cell in cluster["cells"]:
        if cell["status"] != "UNPLACED" and cell["status"] not in statuses:
            report.fault("fixed", f"{cell['instance']} is {cell['status']}, not {' or '.join(statuses)}")


def judge_inputs(instance, netlist, report):
    """Flags every input pin without a net or on an undriven net."""
    for pin in netlist.signal_pins(instance, "INPUT"):
        net = netlist.layout.pin_net.get((instance, pin))
        if net is None:
            report.fault("floating", f"{instance}/{pin} has no net")
        elif not netlist.drivers(net):
            report.fault("floating", f"{instance}/{pin} is on net {net}, which has no driver")


def judge_gate(instance, role, tie_nets, netlist, report):
    expected = tie_nets["high" if role in HIGH_ROLES else "low"]
    for pin in netlist.signal_pins(instance, "INPUT"):
        net = netlist.layout.pin_net.get((instance, pin))
        if net is not None and net != expected:
            report.fault("tie", f"{instance}/{pin} is on net {net}, not on its cluster's {expected}")
    for pin in netlist.signal_pins(instance, "OUTPUT"):
        net = netlist.layout.pin_net.get((instance, pin))
        if net is None:
            continue
        loads = netlist.loads(net, (instance, pin))
        if loads:
            names = ", ".join(pin_name(*load) for load in loads[:4])
            report.fault("output", f"{instance}/{pin} drives {plural(len(loads), 'pin')} on net {net} ({names})")


def judge_tie(instance, role, cluster_cells, tie_nets, netlist, report):
    expected = tie_nets[TIE_ROLES[role]]
    for pin in netlist.signal_pins(instance, "OUTPUT"):
        net = netlist.layout.pin_net.get((instance, pin))
        if net != expected:
            report.fault("tie", f"{instance}/{pin} is on net {net or 'none'}, not on {expected}")
            continue
        drivers = netlist.drivers(net)
        if len(drivers) > 1:
            others = ", ".join(pin_name(*driver) for driver in drivers if driver != (instance, pin))
            report.fault("tie", f"net {net} has other drivers beside {instance}/{pin}: {others}")
        foreign = [load for load in netlist.loads(net, (instance, pin)) if load[0] not in cluster_cells]
        if foreign:
            names = ", ".join(pin_name(*load) for load in foreign[:4])
            report.fault("output", f"{instance}/{pin} drives {plural(len(foreign), 'pin')} outside its cluster on net "
                         f"{net} ({names})")


def judge_flop(instance, tie_nets, netlist, scan_ports, report):
    pins = netlist.layout.pin_net
    if pins.get((instance, "D")) != tie_nets["low"]:
        report.fault("flop", f"{instance}/D is on net {pins.get((instance, 'D')) or 'none'}, "
                     f"not on its cluster's {tie_nets['low']}")
    for pin in ("CLK", "SE", "SI"):
        net = pins.get((instance, pin))
        if net is not None and netlist.is_tie(net):
            report.fault("flop", f"{instance}/{pin} is on net {net}, which a tie cell drives")
    net = pins.get((instance, "QN"))
    if net is None:
        report.fault("chain", f"{instance}/QN has no net, so the flop is not in the scan chain")
        return None
    ends, strays = trace_chain(net, (instance, "QN"), netlist, scan_ports)
    for stray in strays[:4]:
        report.fault("chain", f"{instance}/QN reaches {stray}, which is not the scan chain")
    if len(strays) > 4:
        report.fault("chain", f"{instance}/QN reaches {plural(len(strays) - 4, 'more pin')} outside the scan chain")
    if not ends:
        report.fault("chain", f"{instance}/QN reaches no scan input and no scan output port")
    elif len(ends) > 1:
        report.fault("chain", f"{instance}/QN forks to {len(ends)} chain elements: {', '.join(ends[:4])}")
    return ends[0] if len(ends) == 1 else None


def trace_chain(net, source, netlist, scan_ports):
    """Chain ends and stray pins reached from a driver, through buffers and inverters."""
    ends, strays = [], []
    seen = {net}
    pending = [(net, source, [])]
    while pending:
        net, source, path = pending.pop()
        for instance, pin in netlist.loads(net, source):
            if instance == "PIN":
                if pin in scan_ports:
                    ends.append(" > ".join(path + [f"port {pin}"]))
                else:
                    strays.append(" > ".join(path + [f"port {pin}"]))
                continue
            if netlist.direction(instance, pin) not in ("INPUT", "INOUT"):
                continue
            function = function_of(netlist.master(instance))
            if function.startswith("SDF") and pin == "SI":
                ends.append(" > ".join(path + [f"{instance}/SI"]))
            elif CHAIN_CELL.match(function):
                for output in netlist.signal_pins(instance, "OUTPUT"):
                    following = netlist.layout.pin_net.get((instance, output))
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append((following, (instance, output), path + [instance]))
            else:
                strays.append(" > ".join(path + [f"{instance}/{pin}"]))
    return ends, strays


def judge_used(instance, role, tie_nets, netlist, scan_ports, report):
    """A used spare is connected: its logic inputs off the cluster's tie nets, its output loaded, and a
    flop still on its chain."""
    pins = netlist.layout.pin_net
    ties = set(tie_nets.values())
    inputs = ["D"] if role in FLOP_ROLES else netlist.signal_pins(instance, "INPUT")
    for pin in inputs:
        net = pins.get((instance, pin))
        if net in ties:
            report.fault("used", f"{instance} is on the used list, but {instance}/{pin} is still on its "
                                 f"cluster's {net}")
    if role not in FLOP_ROLES:
        for pin in netlist.signal_pins(instance, "OUTPUT"):
            net = pins.get((instance, pin))
            if net is None or not netlist.loads(net, (instance, pin)):
                report.fault("used", f"{instance} is on the used list, but {instance}/{pin} drives nothing")
        return None
    for pin in ("CLK", "SE", "SI"):
        net = pins.get((instance, pin))
        if net is not None and netlist.is_tie(net):
            report.fault("flop", f"{instance}/{pin} is on net {net}, which a tie cell drives")
    net = pins.get((instance, "QN"))
    if net is None:
        report.fault("used", f"{instance} is on the used list, but {instance}/QN has no net")
        return None
    ends, strays = trace_chain(net, (instance, "QN"), netlist, scan_ports)
    if not strays:
        report.fault("used", f"{instance} is on the used list, but {instance}/QN reaches no pin outside the scan chain")
    if not ends:
        report.fault("chain", f"{instance}/QN reaches no scan input and no scan output port")
    elif len(ends) > 1:
        report.fault("chain", f"{instance}/QN forks to {len(ends)} chain elements: {', '.join(ends[:4])}")
    return ends[0] if len(ends) == 1 else None


def judge_spares(clusters, netlist, used, scan_ports, report):
    for cluster in clusters:
        names = {cell["instance"] for cell in cluster["cells"]}
        tie_nets = {"low": f"{cluster['level']}_spare_{cluster['number']}_low",
                    "high": f"{cluster['level']}_spare_{cluster['number']}_high"}
        for cell in cluster["cells"]:
            instance, role = cell["instance"], cell["role"]
            if function_of(cell["master"]) != ROLES[role]:
                continue
            before = len(report.faults)
            judge_inputs(instance, netlist, report)
            if instance in used:
                cell["chain"] = judge_used(instance, role, tie_nets, netlist, scan_ports, report)
            elif role in TIE_ROLES:
                judge_tie(instance, role, names, tie_nets, netlist, report)
            elif role in FLOP_ROLES:
                cell["chain"] = judge_flop(instance, tie_nets, netlist, scan_ports, report)
            else:
                judge_gate(instance, role, tie_nets, netlist, report)
            judged = "connected" if instance in used else "tied"
            cell["judged"] = judged if len(report.faults) == before else "faulty"


# Distance to the nearest full cluster

def measure_distance(layout, macros, clusters, spare_names, bound):
    centres = [(cluster["number"], cluster["centre_um"]) for cluster in clusters if cluster["full"]]
    cells = 0
    within = 0
    unplaced = 0
    worst = None
    for name, component in layout.components.items():
        if component["kind"] != "standard" or name in spare_names:
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        cells += 1
        if not centres:
            continue
        x, y = centre_of(box_of(component, macros))
        number, distance = min(((number, abs(x - cx) + abs(y - cy)) for number, (cx, cy) in centres),
                               key=lambda item: item[1])
        if distance <= bound:
            within += 1
        if worst is None or distance > worst["distance_um"]:
            worst = {"distance_um": distance, "cell": name, "master": component["master"],
                     "centre_um": [x, y], "cluster": number}
    return {"cells": cells, "within": within, "unplaced": unplaced, "worst": worst,
            "share_percent": 100.0 * within / cells if cells else 0.0}


# Nearest unused spare, for an ECO

def nearest_spares(requests, clusters, macros, layout, used):
    taken = set(used)
    answers = []
    for kind, x, y in requests:
        best = None
        for cluster in clusters:
            for cell in cluster["cells"]:
                if cell["instance"] in taken or cell["status"] == "UNPLACED":
                    continue
                if KINDS.get(ROLES[cell["role"]]) != kind or function_of(cell["master"]) != ROLES[cell["role"]]:
                    continue
                cx, cy = centre_of(box_of(layout.components[cell["instance"]], macros))
                distance = abs(cx - x) + abs(cy - y)
                if best is None or distance < best["distance_um"]:
                    best = {"kind": kind, "point_um": [x, y], "instance": cell["instance"],
                            "master": cell["master"], "x_um": cell["x_um"], "y_um": cell["y_um"],
                            "orient": cell["orient"], "distance_um": distance}
        if best is None:
            answers.append({"kind": kind, "point_um": [x, y], "instance": None})
            continue
        taken.add(best["instance"])
        answers.append(best)
    return answers


# Output

def table(headings, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(headings, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def um(value):
    return "-" if value is None else f"{value:.3f}"


def write_outputs(out, summary, clusters, report):
    out.mkdir(parents=True, exist_ok=True)
    level = summary["level"]
    lines = [f"Spare cells of {summary['design']} (level {level})", "",
             f"DEF: {summary['def']}",
             f"Bound: {summary['bound_um']:.3f} um, Manhattan, from each standard cell's centre to the centre "
             "of the nearest full cluster"]
    if summary["used"]:
        lines.append(f"Used by an ECO: {len(summary['used'])} spares, {summary['used_connected']} of them judged "
                     f"connected. Their clusters do not count as full.")
    if not summary["distance_judged"]:
        lines.append("The distance is reported, not judged. After an ECO a used cluster no longer counts as full, "
                     "so the coverage by full clusters and the largest distance are figures, and the verdict does "
                     "not depend on them.")
    lines += ["", "Clusters", ""]
    lines += table(["Cluster", "Centre x", "Centre y", "Cells", "Used", "State"],
                   [[cluster["number"], um((cluster["centre_um"] or (None, None))[0]),
                     um((cluster["centre_um"] or (None, None))[1]), len(cluster["cells"]),
                     sum(cell["used"] for cell in cluster["cells"]), cluster["state"]] for cluster in clusters])
    lines += ["", "Cells by kind", ""]
    lines += table(["Kind", "Cells", "Used", "Masters"],
                   [[kind, figures["cells"], figures["used"], " ".join(figures["masters"])]
                    for kind, figures in summary["cells_by_kind"].items()])
    area = summary["area"]
    distance = summary["distance"]
    coverage = summary["coverage"]
    lines += ["", "Figures", ""]
    rows = [["Full clusters", f"{summary['clusters']['full']} of {summary['clusters']['total']}"],
            ["Spare cells", str(summary["spare_cells"])],
            ["Used spares judged connected", f"{summary['used_connected']} of {len(summary['used'])}"],
            ["Spare cell area", f"{area['spare_um2']:.3f} um2"],
            ["Standard cell area, fill and taps excluded", f"{area['standard_um2']:.3f} um2"],
            ["Spare share of the standard cell area", f"{area['share_percent']:.3f}%"]]
    if distance:
        rows += [["Largest distance to a full cluster", f"{distance['distance_um']:.3f} um"],
                 ["Cell at that distance", f"{distance['cell']} ({distance['master']}) at "
                  f"({distance['centre_um'][0]:.3f}, {distance['centre_um'][1]:.3f}), "
                  f"nearest full cluster {distance['cluster']}"]]
    else:
        rows.append(["Largest distance to a full cluster", "none measured, no full cluster"])
    rows.append(["Coverage by full clusters", f"{coverage['within']} of {coverage['cells']} standard cells within "
                 f"the bound ({coverage['share_percent']:.2f}%)"])
    lines += table(["Figure", "Value"], rows)
    if summary["nearest"]:
        lines += ["", "Nearest unused spares", ""]
    for answer in summary["nearest"]:
        if answer["instance"]:
            lines.append(f"Nearest unused {answer['kind']} to ({answer['point_um'][0]:.3f}, "
                         f"{answer['point_um'][1]:.3f}): {answer['instance']} ({answer['master']}) at "
                         f"({answer['x_um']:.3f}, {answer['y_um']:.3f}), {answer['distance_um']:.3f} um")
        else:
            lines.append(f"Nearest unused {answer['kind']}: none left")
    lines += ["", "Cells of each cluster", ""]
    lines += table(["Instance", "Role", "Master", "x", "y", "Orient", "Status", "Used", "Judged", "Scan chain to"],
                   [[cell["instance"], cell["role"], cell["master"], um(cell["x_um"]), um(cell["y_um"]),
                     cell["orient"] or "-", cell["status"], "yes" if cell["used"] else "no",
                     cell.get("judged") or "-", cell.get("chain") or "-"]
                    for cluster in clusters for cell in cluster["cells"]])
    lines += ["", "Faults", ""]
    if report.faults:
        lines += table(["Category", "Fault"], [list(fault) for fault in report.faults])
    else:
        lines.append("None.")
    if report.notes:
        lines += ["", "Notes", ""] + report.notes
    lines += ["", f"Verdict: {summary['verdict']}"]
    text_path = out / f"{level}_spares.txt"
    json_path = out / f"{level}_spares.json"
    text_path.write_text("\n".join(lines) + "\n")
    json_path.write_text(json.dumps(summary, indent=1) + "\n")
    say(f"wrote {text_path} and {json_path}")


def read_used(path):
    """Spares of a used list: one instance name a line, or the ECO's CSV list, which begins with its header."""
    used = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot open the used list {path}: {error.strerror}")
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        if table:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in next(csv.reader([line]))]
            if len(fields) != len(USED_HEADER) or not fields[0]:
                raise Unreadable(f"{where}: {len(fields)} fields, expected {len(USED_HEADER)} with an instance: "
                                 f"{line.strip()}")
            used.append({"instance": unescape(fields[0]), "cluster": fields[1], "master": fields[2], "where": where})
            continue
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if table is None and "," in line:
            if [field.strip() for field in line.split(",")] != USED_HEADER:
                raise Unreadable(f"{where}: a CSV used list must begin with the header {','.join(USED_HEADER)}")
            table = True
            continue
        table = False
        if len(line.split()) != 1:
            raise Unreadable(f"{where}: one instance name a line, found '{line}'")
        used.append({"instance": unescape(line), "where": where})
    return used


def parse_nearest(values):
    requests = []
    for kind, x, y in values:
        if kind not in KINDS.values():
            raise Unreadable(f"--nearest: unknown kind {kind}; kinds are {', '.join(sorted(KINDS.values()))}")
        try:
            requests.append((kind, float(x), float(y)))
        except ValueError:
            raise Unreadable(f"--nearest: {x} {y} is not a point in um")
    return requests


def run(arguments, report):
    started = time.time()
    requests = parse_nearest(arguments.nearest)
    used_rows = read_used(arguments.used) if arguments.used else []
    macros = read_lefs(arguments.lef)
    say(f"{len(macros)} macros from {len(arguments.lef)} LEF files")
    say(f"reading {arguments.def_path}")
    layout = read_def(arguments.def_path, macros)
    say(f"{layout.design}: {len(layout.components)} cells and blocks, {layout.skipped['fill']} fill and "
        f"{layout.skipped['tap']} tap cells, {len(layout.ports)} ports, {len(layout.nets)} nets "
        f"({time.time() - started:.1f} s)")
    netlist = Netlist(layout, macros)
    scan_ports = set(arguments.scan_out or SCAN_PORTS[arguments.level])

    # Group the spares by cluster
    found = find_clusters(layout, arguments.level, report)
    spare_names = {name for roles in found.values() for name in roles.values()}
    used = set()
    for row in used_rows:
        name = row["instance"]
        if name not in spare_names:
            report.fault("used", f"{name} is on the used list but is not a spare of level {arguments.level}")
            continue
        if name in used:
            report.fault("used", f"{row['where']}: {name} is on the used list twice")
        used.add(name)
        if "master" in row:
            master = layout.components[name]["master"]
            cluster = re.match(rf"^{arguments.level}_spare_(\d{{3}})_", name).group(1)
            if row["master"] != master:
                report.fault("used", f"{row['where']}: {name} is {master} in the DEF, not {row['master']}")
            if not row["cluster"].isdigit() or int(row["cluster"]) != int(cluster):
                report.fault("used", f"{row['where']}: {name} is in cluster {cluster}, not {row['cluster']}")
    clusters = []
    for number in sorted(found):
        cluster = judge_cluster(number, found[number], layout, macros, used, report)
        cluster["level"] = arguments.level
        judge_status(cluster, arguments.status.split(","), report)
        clusters.append(cluster)
    if not clusters:
        report.fault("cluster", f"no spare cluster ({arguments.level}_spare_NNN_ROLE) in {arguments.def_path}")
    say(f"{len(clusters)} clusters, {sum(cluster['full'] for cluster in clusters)} full, "
        f"{sum(cluster['used'] for cluster in clusters)} with used spares, {len(spare_names)} spare cells")

    # Judge the used spares as connected and every other spare as tied
    say(f"judging spare connections: {len(used)} used spares as connected, the others as tied")
    judge_spares(clusters, netlist, used, scan_ports, report)
    judged = [cell.get("judged") for cluster in clusters for cell in cluster["cells"]]
    say(f"used spares connected: {judged.count('connected')} of {len(used)}; spares tied: {judged.count('tied')} "
        f"of {len(spare_names) - len(used)}")

    # Count by kind and area
    by_kind = {}
    for role, function in ROLES.items():
        by_kind.setdefault(KINDS[function], {"cells": 0, "used": 0, "masters": []})
    for cluster in clusters:
        for cell in cluster["cells"]:
            figures = by_kind[KINDS[ROLES[cell["role"]]]]
            figures["cells"] += 1
            figures["used"] += cell["used"]
            if cell["master"] not in figures["masters"]:
                figures["masters"].append(cell["master"])
    spare_area = sum(cell["area_um2"] for cluster in clusters for cell in cluster["cells"])
    standard_area = sum(area_of(component, macros) for component in layout.components.values()
                        if component["kind"] == "standard")
    share = 100.0 * spare_area / standard_area if standard_area else 0.0
    say(f"spare cell area {spare_area:.3f} um2 of {standard_area:.3f} um2 of standard cells, fill and taps "
        f"excluded ({share:.3f}%)")

    # Measure the distance of every other standard cell
    say(f"measuring the distance of every standard cell to the nearest full cluster, bound {arguments.bound:.3f} um")
    if arguments.report_distance:
        say("the distance is reported, not judged: after an ECO a used cluster no longer counts as full, so the "
            "coverage and the largest distance are figures and the verdict does not depend on them")
    coverage = measure_distance(layout, macros, clusters, spare_names, arguments.bound)
    worst = coverage["worst"]
    if coverage["unplaced"]:
        report.note(f"{plural(coverage['unplaced'], 'standard cell')} not placed and not measured")
    if worst:
        say(f"largest distance {worst['distance_um']:.3f} um, {worst['cell']} ({worst['master']}), "
            f"nearest full cluster {worst['cluster']}")
        say(f"coverage {coverage['within']} of {coverage['cells']} standard cells within the bound "
            f"({coverage['share_percent']:.2f}%)")
        if worst["distance_um"] > arguments.bound:
            message = (f"{worst['cell']} is {worst['distance_um']:.3f} um from the nearest full cluster "
                       f"({worst['cluster']}), over {arguments.bound:.3f} um; "
                       f"{plural(coverage['cells'] - coverage['within'], 'cell')} beyond the bound")
            if arguments.report_distance:
                report.note(f"reported, not judged: {message}")
            elif arguments.allow_distance:
                report.note(f"allowed after the ECO: {message}")
            else:
                report.fault("distance", message)
    elif clusters and coverage["cells"]:
        if arguments.report_distance:
            report.note("reported, not judged: no cluster is full, so no standard cell is within reach of one")
        else:
            report.fault("cluster", "no cluster is full, so no standard cell is within reach of one")

    answers = nearest_spares(requests, clusters, macros, layout, used)
    for answer in answers:
        if answer["instance"]:
            print(f"nearest: {answer['kind']} {answer['instance']} {answer['master']} {answer['x_um']:.3f} "
                  f"{answer['y_um']:.3f} {answer['distance_um']:.3f}", flush=True)
        else:
            report.fault("used", f"no unused {answer['kind']} spare is left for --nearest")

    summary = {
        "level": arguments.level, "design": layout.design, "def": arguments.def_path,
        "bound_um": arguments.bound, "distance_allowed": arguments.allow_distance,
        "distance_judged": not arguments.report_distance,
        "used": sorted(used),
        "used_connected": sum(cell.get("judged") == "connected" for cluster in clusters for cell in cluster["cells"]),
        "clusters": {"total": len(clusters), "full": sum(cluster["full"] for cluster in clusters),
                     "used": sum(cluster["used"] for cluster in clusters),
                     "incomplete": sum(not cluster["complete"] for cluster in clusters)},
        "cluster_list": [{key: cluster[key] for key in ("number", "state", "centre_um", "cells")}
                         for cluster in clusters],
        "spare_cells": len(spare_names),
        "cells_by_kind": by_kind,
        "area": {"spare_um2": spare_area, "standard_um2": standard_area, "share_percent": share,
                 "counted": "standard cells without fill and tap cells; blocks left out"},
        "distance": worst,
        "coverage": {"cells": coverage["cells"], "within": coverage["within"],
                     "share_percent": coverage["share_percent"], "unplaced": coverage["unplaced"]},
        "nearest": answers,
    }
    return summary, clusters


def main():
    parser = argparse.ArgumentParser(
        description="Lists the spare cell clusters of a level's DEF, judges their connections and measures "
                    "how far every standard cell lies from the nearest full cluster. Exits 1 on any fault.",
        epilog="With --used, the listed spares must be connected by an ECO (inputs off the cluster's tie nets, "
               "outputs loaded) and their clusters are no longer full. The distance bound is still judged unless "
               "--report-distance is given, which reports the coverage and the largest distance without judging "
               "them, or --allow-distance, which turns a distance over the bound into a note, since a used "
               "cluster leaves a hole that only a new base layout can fill.")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and block LEF files")
    parser.add_argument("--level", required=True, choices=sorted(SCAN_PORTS), help="the name prefix of the spares")
    parser.add_argument("--out", required=True, help="folder for LEVEL_spares.txt and LEVEL_spares.json")
    parser.add_argument("--bound", type=float, default=BOUND_UM, help="largest distance in um (default %(default)s)")
    parser.add_argument("--used", help="file of spares used by an ECO: one instance name a line, or the ECO's "
                                       "used-spare list (CSV with the header " + ",".join(USED_HEADER) + ")")
    parser.add_argument("--allow-distance", action="store_true",
                        help="report a distance over the bound as a note instead of a fault (for use with --used)")
    parser.add_argument("--report-distance", action="store_true",
                        help="report the coverage by full clusters and the largest distance without judging them, "
                             "as after an ECO")
    parser.add_argument("--nearest", nargs=3, action="append", default=[], metavar=("KIND", "X", "Y"),
                        help="print the nearest unused spare of KIND to the point (um); repeated requests each "
                             "take another spare")
    parser.add_argument("--scan-out", action="append",
                        help="scan output port that a spare flop's chain may reach (default by level: "
                             + "; ".join(f"{level} {' '.join(ports)}" for level, ports in SCAN_PORTS.items()) + ")")
    parser.add_argument("--status", default="FIXED",
                        help="placement statuses accepted for a spare, comma-separated (default %(default)s)")
    arguments = parser.parse_args()

    report = Report()
    summary = None
    clusters = []
    try:
        summary, clusters = run(arguments, report)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        report.fault("unreadable", str(error) or type(error).__name__)
    if summary is None:
        summary = {"level": arguments.level, "design": None, "def": arguments.def_path}
    summary["faults"] = [{"category": category, "message": message} for category, message in report.faults]
    summary["notes"] = report.notes
    categories = sorted({category for category, _ in report.faults}, key=CATEGORIES.index)
    summary["verdict"] = "FAIL" if report.faults else "PASS"
    if "clusters" in summary:
        write_outputs(Path(arguments.out), summary, clusters, report)
    else:
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        (Path(arguments.out) / f"{arguments.level}_spares.json").write_text(json.dumps(summary, indent=1) + "\n")
    if report.faults:
        say(f"FAIL {plural(len(report.faults), 'fault')} ({', '.join(categories)})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
