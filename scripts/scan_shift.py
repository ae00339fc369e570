#!/usr/bin/env python3
# Scan shift simulation
import argparse
import csv
import json
import random
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

BLOCK_CELL = "ags_tile"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
THRESHOLDS = ("L", "SL")
MARKER = "1111000011001010"
WINDOW_MARGIN = 64
SEARCH_BITS = 64
BENCH_DEPTH = 65536
BENCHES = {"tile": ("ags_scan_tile_tb", "tb/scan/ags_scan_tile_tb.sv"),
           "shard": ("ags_scan_shard_tb", "tb/scan/ags_scan_shard_tb.sv")}
SHIFTER = "tb/scan/ags_scan_shifter.sv"
CELL_BENCH = ("ags_scan_cells_tb", "tb/scan/ags_scan_cells_tb.sv")
REASONS = ("broken", "unknown", "early", "length", "polarity", "crossed", "pattern")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNCHRONIZER = re.compile(r"^DFFASRHQN")
COMPARE_REASONS = ("broken", "missing", "extra", "spare", "unscanned", "used", "length")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")

# Spare flops of each level, two in every cluster
SPARE_FLOP = {"tile": re.compile(r"^tile_spare_\d{3}_flop_[01]$"), "top": re.compile(r"^top_spare_\d{3}_flop_[01]$")}
SPARE_ROLES = ("flop_0", "flop_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi21", "oai21", "xor2",
               "buf", "tielo", "tiehi")
SPARE_CELL = re.compile(rf"^(tile|top)_spare_(\d{{3}})_({'|'.join(SPARE_ROLES)})$")
USED_HEADER = ["instance", "cluster", "master", "function", "register"]


class CannotRun(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def are(count, noun):
    return f"{plural(count, noun)} {'is' if count == 1 else 'are'}"


def plain(name):
    """An instance name without the escapes that the netlist writers differ in."""
    return name.replace("\\", "")


def rtl_name(name):
    """A register's RTL name: the instance name without escapes and without the synthesis suffix ($_DFF_P_)."""
    return SYNTHESIS_SUFFIX.sub("", plain(name))


def level_of(module):
    return "tile" if module.name == BLOCK_CELL else "top"


def is_spare(module, name):
    return bool(SPARE_FLOP[level_of(module)].match(plain(name)))


# Read a netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                   r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.#=])", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?);")


class Instance:
    def __init__(self, cell, name, span=None):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """Bit keys of a port or wire, most significant first."""
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return {bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)}


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"unreadable text at offset {position}: {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1):
            yield match.group(1), match.start(1), match.end(1)
    if position != len(text):
        raise CannotRun(f"unreadable text at offset {position}: {text[position:position + 20]!r}")


def read_netlist(path):
    """Modules of a flat netlist: ports, declared widths, instances with their pin nets."""
    text = Path(path).read_text()
    stream = list(tokens(text))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CannotRun(f"{path}: ends inside a statement")
        word = stream[position]
        position += 1
        if expected is not None and word[0] != expected:
            raise CannotRun(f"{path}: '{expected}' expected at offset {word[1]}, found '{word[0]}'")
        return word

    def peek():
        return stream[position][0] if position < len(stream) else None

    def read_range():
        take("[")
        msb = int(take()[0])
        take(":")
        lsb = int(take()[0])
        take("]")
        return msb, lsb

    def read_name(module):
        name = take()[0]
        if peek() == "[":
            take("[")
            index = take()[0]
            take("]")
            return [f"{name}[{index}]"]
        if name[0].isdigit():
            return expand_constant(name)
        return module.bits(name)

    def read_expression(module):
        if peek() == "{":
            take("{")
            bits = read_expression(module)
            while peek() == ",":
                take(",")
                bits += read_expression(module)
            take("}")
            return bits
        return read_name(module)

    while position < len(stream):
        take("module")
        module = Module(take()[0])
        while take()[0] != ";":
            pass
        while peek() != "endmodule":
            word = take()[0]
            if word in ("input", "output", "inout", "wire"):
                width = read_range() if peek() == "[" else None
                while True:
                    name = take()[0]
                    if word != "wire":
                        module.ports[name] = word
                    if width:
                        module.widths[name] = width
                    if take()[0] == ";":
                        break
            elif word == "assign":
                raise CannotRun(f"{path}: assign statements are not read")
            else:
                name, start, end = take()
                instance = Instance(word, name, (start, end))
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[0]
                    _, start, _ = take("(")
                    instance.pins[pin] = read_expression(module) if peek() != ")" else []
                    _, end, _ = take(")")
                    instance.spans[pin] = (start + 1, end)
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    return modules, text


def expand_constant(word):
    size, value = word.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in digits]


def only_module(modules, path):
    if len(modules) != 1:
        raise CannotRun(f"{path}: one module expected, found {len(modules)}")
    return next(iter(modules.values()))


# Make the cell models

def kit_model_files(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [folder / "empty.v"]
    if len(files) < 2:
        raise CannotRun(f"no cell models in {folder}")
    for path in files:
        if not path.is_file():
            raise CannotRun(f"missing cell model {path}")
    return files


def threshold_copies(files, folder):
    """Copies of the kit's RVT models renamed to each other threshold, for this run only."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for threshold in THRESHOLDS:
        for path in files:
            copy = folder / f"{path.stem}_{threshold}.v"
            text = re.sub(r"(_ASAP7_75t_)R\b", r"\g<1>" + threshold, path.read_text())
            copy.write_text(text)
            copies.append(copy)
    return copies


def model_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in OUTPUT.finditer(match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


# Trace the chains

def drivers_of(module, outputs):
    drivers = {}
    for instance in module.instances:
        if instance.cell not in outputs:
            raise CannotRun(f"no model for cell {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pin in outputs[instance.cell]:
                for bit in bits:
                    drivers[bit] = (instance, pin)
    return drivers


def one_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise CannotRun(f"{instance.name}.{pin} is not connected to one net")
    return bits[0]


def trace_chains(module, outputs, block=None):
    """Walk every chain back from its scan output to a scan input, counting flops and inversions."""
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if module.ports.get(port) != direction:
            raise CannotRun(f"{module.name} has no {direction} port {port}")
    ins = module.bits("scan_in")[::-1]
    outs = module.bits("scan_out")[::-1]
    if len(ins) != len(outs):
        raise CannotRun(f"{module.name}: {len(ins)} scan inputs but {len(outs)} scan outputs")
    drivers = drivers_of(module, outputs)
    inputs = module.port_bits("input")
    chains = []
    for index, out_bit in enumerate(outs):
        chain = {"chain": index, "scan_in": ins[index], "scan_out": out_bit, "length": None, "inverting": None,
                 "flops": [], "spares": [], "blocks": [], "block_spares": 0, "buffers": 0, "inverters": 0,
                 "problem": None}
        net = out_bit
        inversions = 0
        length = 0
        seen = set()
        while chain["problem"] is None:
            if net in inputs:
                if net != ins[index]:
                    chain["problem"] = f"starts at input {net}, not at {ins[index]}"
                break
            if net.startswith("1'b"):
                chain["problem"] = f"tied to constant {net[-1]} after {length} flops from the output"
                break
            if net not in drivers:
                chain["problem"] = f"net {net} has no driver, {length} flops from the output"
                break
            instance, pin = drivers[net]
            if instance.name in seen:
                chain["problem"] = f"closes a loop at {instance.name}"
                break
            seen.add(instance.name)
            if BUFFER.match(instance.cell):
                chain["buffers"] += 1
                net = one_bit(instance, "A")
            elif INVERTER.match(instance.cell):
                chain["inverters"] += 1
                inversions += 1
                net = one_bit(instance, "A")
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                length += 1
                inversions += 1
                chain["flops"].append(instance.name)
                if is_spare(module, instance.name):
                    chain["spares"].append(plain(instance.name))
                net = one_bit(instance, "SI")
            elif block and instance.cell == BLOCK_CELL and pin == "scan_out":
                length += block["length"]
                inversions += block["inverting"]
                chain["blocks"].append(instance.name)
                chain["block_spares"] += block["spares"]
                net = one_bit(instance, "scan_in")
            else:
                chain["problem"] = (f"passes through {instance.cell} {instance.name}.{pin}, which is neither a buffer, "
                                    f"an inverter nor a scan flop, {length} flops from the output")
        chain["flops"].reverse()
        chain["spares"].reverse()
        chain["blocks"].reverse()
        if chain["problem"] is None and length == 0:
            chain["problem"] = "holds no scan flop"
        if chain["problem"] is None:
            chain["length"] = length
            chain["inverting"] = inversions % 2
        chains.append(chain)
    return chains


def check_structure(module, chains, block, unchained=True):
    """Full scan, and the interface's rule: chain k runs through tile k alone, the rest through the top."""
    problems = []
    flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)}
    chained = {name for chain in chains for name in chain["flops"]}
    members = [name for chain in chains for name in chain["flops"] + chain["blocks"]]
    shared = sorted(name for name, count in Counter(members).items() if count > 1)
    if shared:
        problems.append(f"{len(shared)} flops or tiles sit on more than one chain, {shared[0]} among them")
    left = sorted(flops - chained)
    spares = [name for name in left if is_spare(module, name)]
    if unchained and spares:
        problems.append(f"{plural(len(spares), 'spare flop')} on no chain: {', '.join(map(plain, spares))}")
    if unchained and len(left) > len(spares):
        example = next(name for name in left if not is_spare(module, name))
        problems.append(f"{len(left) - len(spares)} other scan flops are on no chain, {example} among them")
    if block:
        tiles = sorted(instance.name for instance in module.instances if instance.cell == BLOCK_CELL)
        for chain in chains:
            index = chain["chain"]
            if index < len(tiles):
                expected = [name for name in tiles if name.endswith(f"_{index}")]
                if chain["problem"] is None and (chain["blocks"] != expected or chain["flops"]):
                    problems.append(f"chain {index} holds {chain['blocks']} and {len(chain['flops'])} flops of the "
                                    f"top, expected {expected} alone")
            elif chain["blocks"]:
                problems.append(f"chain {index} runs through {chain['blocks']}, expected the top's own flops only")
    return problems


def trace_design(netlist, platform, models_folder, block_netlist=None, sram_model=None, unchained=True):
    """Trace a netlist's chains, with the tile's own chain traced from its netlist first."""
    kit = kit_model_files(platform)
    copies = threshold_copies(kit, models_folder)
    model_files = kit + copies + ([Path(sram_model)] if sram_model else [])
    outputs = model_outputs(model_files)
    block = None
    if block_netlist:
        modules, _ = read_netlist(block_netlist)
        tile = only_module(modules, block_netlist)
        if tile.name != BLOCK_CELL:
            raise CannotRun(f"{block_netlist} holds {tile.name}, not {BLOCK_CELL}")
        tile_chains = trace_chains(tile, outputs)
        if len(tile_chains) != 1 or tile_chains[0]["problem"]:
            raise CannotRun(f"the tile's chain is broken: {tile_chains[0]['problem']}")
        block = {"length": tile_chains[0]["length"], "inverting": tile_chains[0]["inverting"],
                 "spares": len(tile_chains[0]["spares"])}
        outputs[BLOCK_CELL] = {name for name, kind in tile.ports.items() if kind == "output"}
        say(f"tile chain from {block_netlist}: {block['length']} flops with {block['spares']} spare flops, "
            f"{'inverting' if block['inverting'] else 'not inverting'}")
    modules, text = read_netlist(netlist)
    module = only_module(modules, netlist)
    chains = trace_chains(module, outputs, block)
    problems = check_structure(module, chains, block, unchained)
    return module, text, chains, problems, model_files


# Make the pattern and judge the outputs

def make_patterns(chains, cycles):
    """A marker then pseudo-random bits, different for every chain."""
    patterns = []
    for chain in chains:
        generator = random.Random(7919 + chain["chain"])
        bits = MARKER + "".join(str(generator.getrandbits(1)) for _ in range(cycles - len(MARKER)))
        patterns.append(bits)
    return patterns


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_source(out, patterns, start):
    """The chain, delay and polarity whose input the output gives back from cycle start on."""
    known = re.search(r"[01]{%d}" % SEARCH_BITS, out[start:])
    if not known:
        return None
    first = start + known.start()
    probe = out[first:first + SEARCH_BITS]
    for source, pattern in enumerate(patterns):
        for inverting in (0, 1):
            wanted = invert(probe) if inverting else probe
            position = pattern.find(wanted)
            while position >= 0:
                delay = first - position
                tail = out[first:]
                shifted = pattern[position:position + len(tail)]
                if inverting:
                    shifted = invert(shifted)
                if delay >= 0 and tail == shifted:
                    return {"source": source, "delay": delay, "inverting": inverting, "from_cycle": first}
                position = pattern.find(wanted, position + 1)
    return None


def judge(chain, out, patterns):
    """Verdict of one chain against its traced length and polarity: a reason, or None for a pass."""
    index = chain["chain"]
    pattern = patterns[index]
    cycles = len(out)
    first_known = next((cycle for cycle, bit in enumerate(out) if bit in "01"), None)
    result = {"first_known": first_known, "reason": None, "found": None}
    length = chain["length"]
    if length is None:
        found = find_source(out, patterns, 0)
        result["found"] = found
        seen = (f"it gives back chain {found['source']}'s pattern after {found['delay']} cycles" if found
                else f"its output is unknown in {sum(bit not in '01' for bit in out)} of {cycles} cycles")
        result["reason"] = "broken"
        return result, f"the netlist's chain is broken ({chain['problem']}); in simulation {seen}"
    inverting = chain["inverting"]
    unknown = [cycle for cycle in range(length, cycles) if out[cycle] not in "01"]
    if unknown:
        found = find_source(out, patterns, length)
        if found and found["source"] == index and found["delay"] > length:
            result["found"] = found
            result["reason"] = "length"
            return result, f"the pattern returns after {found['delay']} cycles, but the chain holds {length} flops"
        result["reason"] = "unknown"
        return result, (f"output unknown in {len(unknown)} of {cycles - length} cycles after the flush at cycle "
                        f"{length}, first at cycle {unknown[0]}")
    wanted = pattern[:cycles - length]
    if inverting:
        wanted = invert(wanted)
    if out[length:] == wanted:
        if first_known < length:
            result["reason"] = "early"
            return result, f"output known at cycle {first_known}, before the chain of {length} flops is flushed"
        return result, f"gives the pattern back after {length} cycles, {'inverted' if inverting else 'not inverted'}"
    found = find_source(out, patterns, 0)
    result["found"] = found
    if found is None:
        differ = sum(a != b for a, b in zip(out[length:], wanted))
        result["reason"] = "pattern"
        return result, (f"output differs from the pattern in {differ} of {cycles - length} cycles, and gives back no "
                        f"chain's pattern at any delay")
    if found["source"] != index:
        result["reason"] = "crossed"
        return result, f"output gives back chain {found['source']}'s pattern after {found['delay']} cycles"
    if found["delay"] != length:
        result["reason"] = "length"
        return result, f"the pattern returns after {found['delay']} cycles, but the chain holds {length} flops"
    result["reason"] = "polarity"
    return result, (f"the pattern returns {'inverted' if found['inverting'] else 'not inverted'}, but the chain "
                    f"traces {'inverting' if inverting else 'not inverting'}")


# Simulate

def run_simulator(command, files, top, plusargs, folder, timeout, name):
    listing = folder / f"{name}.f"
    listing.write_text("\n".join(files) + "\n")
    log = folder / f"{name}.log"
    words = shlex.split(command) + ["-f", str(listing), "--top", top] + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation {name} ran past {timeout} s, log in {log}")
    except OSError as error:
        raise CannotRun(f"cannot start the simulator: {error}")
    return status, log.read_text(errors="replace"), time.monotonic() - start


def check_cells(arguments, model_files, folder):
    """The kit's clock gate and scan flop models, under the options of the shift run."""
    top, bench = CELL_BENCH
    files = [f"-v {path}" for path in model_files] + [bench]
    status, text, _ = run_simulator(arguments.sim, files, top, [], folder, 120, "cells")
    verdict = re.findall(r"^CELLS (PASS|FAIL).*$", text, re.M)
    for line in re.findall(r"^(?:CELLS|cell check).*$", text, re.M):
        say(line)
    if status != 0 or verdict != ["PASS"]:
        raise CannotRun(f"the cell models fail their own check (exit {status}), log in {folder / 'cells.log'}")


def simulate(arguments, chains, model_files, folder, netlists, flops):
    # Shift a broken chain as long as this level's flops could make it
    lengths = [chain["length"] if chain["length"] is not None else flops for chain in chains]
    cycles = max(lengths) * 2 + len(MARKER) + WINDOW_MARGIN
    if cycles > BENCH_DEPTH:
        raise CannotRun(f"{cycles} cycles exceed the bench's depth of {BENCH_DEPTH}")
    patterns = make_patterns(chains, cycles)
    pattern_file = folder / "pattern.bin"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    trace_file = folder / "trace.bin"
    trace_file.unlink(missing_ok=True)
    top, bench = BENCHES[arguments.bench]
    files = [f"-v {path}" for path in model_files] + [str(path) for path in netlists] + [SHIFTER, bench]
    say(f"shifting {cycles} cycles through {plural(len(chains), 'chain')}, log in {folder / 'shift.log'}")
    status, text, seconds = run_simulator(arguments.sim, files, top,
                                          [f"+pattern={pattern_file}", f"+trace={trace_file}", f"+cycles={cycles}"],
                                          folder, arguments.timeout, "shift")
    for line in re.findall(r"^shift: .*$", text, re.M)[-3:]:
        say(line)
    if status != 0 or not re.search(r"^shift: done", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"the simulation did not finish (exit {status}):\n{tail}")
    rows = trace_file.read_text().split()
    if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
        raise CannotRun(f"the trace holds {len(rows)} rows, expected {cycles} of {len(chains)} bits")
    outputs = ["".join(row[len(chains) - 1 - index].lower() for row in rows) for index in range(len(chains))]
    return outputs, patterns, cycles, seconds


# Derive defective copies

def pick_flop(netlist, flops, place):
    """Index of the first spare flop of a chain, or of the first register at a fraction of it."""
    if place == "spare":
        found = [index for index, name in enumerate(flops[:-1]) if is_spare(netlist, name)]
        if not found:
            raise CannotRun("the chain holds no spare flop ahead of its last flop")
        return found[0]
    for index in range(int(place * len(flops)), len(flops) - 1):
        if not is_spare(netlist, flops[index]):
            return index
    raise CannotRun(f"no register from {place} of the chain on")


def derive_defect(netlist, text, chains, defect, source):
    """A copy with one chain cut (a scan input left open), two links swapped, a flop taken off the chain
    or a spare flop renamed."""
    chain = chains[defect["chain"]]
    if chain["problem"] or chain["blocks"]:
        raise CannotRun(f"chain {defect['chain']} has no flops of its own to change")
    flops = chain["flops"]
    by_name = {instance.name: instance for instance in netlist.instances}
    edits = []
    if "cut" in defect:
        victim = by_name[flops[int(defect["cut"] * len(flops))]]
        edits.append((victim.spans["SI"], "scan_defect_open"))
        description = f"scan input of {victim.name} (flop {flops.index(victim.name) + 1} of {len(flops)}) left open"
    elif "swap" in defect:
        first, second = (by_name[flops[int(place * len(flops))]] for place in defect["swap"])
        first_text = text[slice(*first.spans["SI"])]
        second_text = text[slice(*second.spans["SI"])]
        edits.append((first.spans["SI"], second_text))
        edits.append((second.spans["SI"], first_text))
        skipped = flops.index(second.name) - flops.index(first.name)
        description = (f"scan inputs of {first.name} and {second.name} swapped, which takes {skipped} flops off the "
                       f"chain into a loop")
    elif "bypass" in defect:
        index = pick_flop(netlist, flops, defect["bypass"])
        victim, successor = by_name[flops[index]], by_name[flops[index + 1]]
        edits.append((successor.spans["SI"], text[slice(*victim.spans["SI"])]))
        description = (f"{victim.name} (flop {index + 1} of {len(flops)}) taken off the chain, {successor.name} "
                       f"shifting from its scan input instead")
        if "rename_to" in defect:
            edits.append((victim.span, defect["rename_to"]))
            description += f", and renamed {defect['rename_to']}"
    elif "rename" in defect:
        victim = by_name[flops[pick_flop(netlist, flops, defect["rename"])]]
        other = "top" if level_of(netlist) == "tile" else "tile"
        new_name = re.sub(r"^\\?[a-z]+_", f"{other}_", victim.name)
        edits.append((victim.span, new_name))
        description = f"{victim.name} renamed {new_name}, a spare flop name of the other level"
    else:
        raise CannotRun(f"defect {defect.get('name')} is neither a cut, a swap, a bypass nor a rename")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if "cut" in defect:
        declaration = re.search(r"\n\s*wire\s", text)
        text = text[:declaration.start()] + "\n wire scan_defect_open;" + text[declaration.start():]
    header = f"// Generated by scripts/scan_shift.py from {source}: {description}\n"
    return header + text, description


# Run the commands

def report_spares(chain):
    """Spare flops of a chain, at this level by name and inside its tiles by count."""
    inside = f", and {chain['block_spares']} inside its tiles" if chain["blocks"] else ""
    names = f": {' '.join(chain['spares'])}" if chain["spares"] else ""
    say(f"chain {chain['chain']}: {plural(len(chain['spares']), 'spare flop')} at this level{inside}{names}")


def report_trace(chains, problems):
    for chain in chains:
        if chain["problem"]:
            say(f"chain {chain['chain']} ({chain['scan_in']} to {chain['scan_out']}): BROKEN, {chain['problem']}")
        else:
            through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
            say(f"chain {chain['chain']} ({chain['scan_in']} to {chain['scan_out']}){through}: "
                f"{chain['length']} flops, {len(chain['flops'])} of them at this level, {chain['buffers']} buffers and "
                f"{chain['inverters']} inverters between them, "
                f"{'inverting' if chain['inverting'] else 'not inverting'}")
        report_spares(chain)
    for problem in problems:
        say(f"structure: {problem}")


def shift(arguments, netlist_path, folder, expected_from=None):
    """Trace, simulate and judge one netlist; returns the result record."""
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    say(f"tracing {netlist_path}")
    module, _, chains, problems, model_files = trace_design(netlist_path, arguments.platform, folder / "models",
                                                            arguments.block, arguments.sram)
    report_trace(chains, problems)
    expected = chains
    if expected_from:
        say(f"expected lengths and polarities from {expected_from}")
        _, _, expected, _, _ = trace_design(expected_from, arguments.platform, folder / "models", arguments.block,
                                            arguments.sram)
        if len(expected) != len(chains):
            raise CannotRun(f"{expected_from} has {len(expected)} chains, {netlist_path} has {len(chains)}")
    trace_seconds = time.monotonic() - start
    check_cells(arguments, model_files, folder)
    netlists = ([arguments.block] if arguments.block else []) + [netlist_path]
    flops = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
    outputs, patterns, cycles, seconds = simulate(arguments, expected, model_files, folder, netlists, flops)
    record = {"netlist": str(netlist_path), "cycles": cycles, "trace_seconds": round(trace_seconds, 1),
              "simulation_seconds": round(seconds, 1), "structure": problems, "chains": []}
    for chain, reference, out in zip(chains, expected, outputs):
        verdict, line = judge(reference, out, patterns)
        state = "PASS" if verdict["reason"] is None else f"FAIL ({verdict['reason']})"
        say(f"chain {chain['chain']}: {state}, {line}")
        record["chains"].append({"chain": chain["chain"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                                 "length": chain["length"], "inverting": chain["inverting"],
                                 "own_flops": len(chain["flops"]), "blocks": chain["blocks"],
                                 "spare_flops": chain["spares"], "block_spare_flops": chain["block_spares"],
                                 "buffers": chain["buffers"], "inverters": chain["inverters"],
                                 "trace_problem": chain["problem"], "expected_length": reference["length"],
                                 "reason": verdict["reason"], "first_known": verdict["first_known"],
                                 "found": verdict["found"], "report": line})
    (folder / "result.json").write_text(json.dumps(record, indent=1) + "\n")
    say(f"trace {trace_seconds:.1f} s, simulation {seconds:.1f} s for {cycles} cycles")
    return record


def command_run(arguments):
    record = shift(arguments, arguments.netlist, Path(arguments.out))
    failed = [chain for chain in record["chains"] if chain["reason"]]
    if failed or record["structure"]:
        say(f"FAIL: failed chains {len(failed)} of {len(record['chains'])}, structure problems "
            f"{len(record['structure'])}")
        return 1
    figures = ", ".join(f"{chain['length']}{' inv' if chain['inverting'] else ''}" for chain in record["chains"])
    spares = ", ".join(str(len(chain["spare_flops"]) + chain["block_spare_flops"]) for chain in record["chains"])
    say(f"PASS: {plural(len(record['chains']), 'chain')} ({figures} flops; spare flops among them {spares})")
    return 0


def command_trace(arguments):
    folder = Path(arguments.out)
    _, _, chains, problems, _ = trace_design(arguments.netlist, arguments.platform, folder / "models", arguments.block,
                                             arguments.sram)
    report_trace(chains, problems)
    return 1 if problems or any(chain["problem"] for chain in chains) else 0


def command_defect(arguments):
    """Write one defective copy of the netlist, as a case file describes it."""
    defects = {defect["name"]: defect for defect in tomllib.loads(Path(arguments.cases).read_text())["defect"]}
    if arguments.name not in defects:
        raise CannotRun(f"no defect {arguments.name} in {arguments.cases}")
    folder = Path(arguments.out).parent
    module, text, chains, _, _ = trace_design(arguments.netlist, arguments.platform, folder / "models",
                                              arguments.block, arguments.sram)
    copy, description = derive_defect(module, text, chains, defects[arguments.name], arguments.netlist)
    Path(arguments.out).write_text(copy)
    say(f"defect {arguments.name}: {description}, written to {arguments.out}")
    return 0


def command_test(arguments):
    """Each defective copy must fail in simulation on its chain, for its stated reason."""
    defects = tomllib.loads(Path(arguments.cases).read_text())["defect"]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    module, text, chains, _, _ = trace_design(arguments.netlist, arguments.platform, folder / "models",
                                              arguments.block, arguments.sram)
    wrong = []
    for defect in defects:
        if defect["expect"] not in REASONS:
            raise CannotRun(f"defect {defect['name']} expects an unknown reason {defect['expect']}")
        copy, description = derive_defect(module, text, chains, defect, arguments.netlist)
        case_folder = folder / defect["name"]
        case_folder.mkdir(parents=True, exist_ok=True)
        copy_path = case_folder / Path(arguments.netlist).name
        copy_path.write_text(copy)
        say(f"defect {defect['name']}: {description}")
        record = shift(arguments, copy_path, case_folder, expected_from=arguments.netlist)
        reasons = [chain["reason"] for chain in record["chains"]]
        target = reasons[defect["chain"]]
        others = [reason for index, reason in enumerate(reasons) if index != defect["chain"] and reason]
        if target == defect["expect"] and not others:
            say(f"defect {defect['name']}: failed as it must, chain {defect['chain']} for reason {target}")
        else:
            wrong.append(defect["name"])
            say(f"defect {defect['name']}: WRONG OUTCOME, chain {defect['chain']} gave {target}, expected "
                f"{defect['expect']}; other chains {others}")
    if wrong:
        say(f"FAIL: {len(wrong)} of {len(defects)} defective copies were not caught as expected")
        return 1
    say(f"PASS: all {len(defects)} defective copies failed for their stated reason")
    return 0


def compare_verdict(found, arguments, failure, success):
    for reason, messages in sorted(found.items()):
        for message in messages:
            say(f"compare: {reason}: {message}")
    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        if set(found) != expected:
            say(f"FAIL: the bad input gave {sorted(found)}, not {sorted(expected)}")
            return 1
        say(f"PASS: the bad input failed {sorted(expected)} as it must")
        return 0
    if found:
        say(f"FAIL: {failure} ({', '.join(sorted(found))})")
        return 1
    say(f"PASS: {success}")
    return 0


def listing(names, limit=20):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def by_rtl_name(instances, path):
    """Storage cells by RTL name, each with its instance name and cell."""
    table = {}
    for instance in instances:
        if not STORAGE.match(instance.cell):
            continue
        key = rtl_name(instance.name)
        if key in table:
            raise CannotRun(f"{path}: {table[key][0]} and {plain(instance.name)} share the RTL name {key}")
        table[key] = (plain(instance.name), instance.cell)
    return table


def read_used_spares(path):
    """Rows of a used-spare list, and the lines that could not be taken."""
    rows, problems = [], []
    header = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read the used-spare list {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in next(csv.reader([line]))]
        if header is None:
            header = fields
            if fields != USED_HEADER:
                problems.append(f"{where}: the header must be {','.join(USED_HEADER)}, found {line.strip()}")
            continue
        if len(fields) != len(USED_HEADER):
            problems.append(f"{where}: {len(fields)} fields, expected {len(USED_HEADER)}: {line.strip()}")
            continue
        row = dict(zip(USED_HEADER, fields))
        row["where"] = where
        rows.append(row)
    if header is None:
        problems.append(f"{path}: no header line")
    return rows, problems


def used_flops_of(module, level, spares):
    """Spare flops whose D has left the cluster's tie-low net: used by an ECO."""
    used = {}
    for instance in module.instances:
        name = plain(instance.name)
        if name not in spares:
            continue
        low = re.sub(r"_flop_[01]$", "_low", name)
        net = plain(instance.pins["D"][0]) if len(instance.pins.get("D", [])) == 1 else None
        if net != low:
            used[name] = net
    return used


def judge_used_list(arguments, module, level, used_flops, found):
    """Checks the used-spare list against the netlist; returns the registers that listed spare flops implement."""
    rows, problems = read_used_spares(arguments.used_spares)
    for problem in problems:
        found.setdefault("used", []).append(problem)
    cells = {plain(instance.name): instance.cell for instance in module.instances}
    implemented = {}
    listed = set()
    for row in rows:
        where, instance = row["where"], row["instance"]
        match = SPARE_CELL.match(instance)
        if not match or match.group(1) != level or instance not in cells:
            found.setdefault("used", []).append(f"{where}: {instance} is not a spare cell of the {level} in the "
                                                f"netlist")
            continue
        if instance in listed:
            found.setdefault("used", []).append(f"{where}: {instance} is listed twice")
            continue
        listed.add(instance)
        cluster, role = match.group(2), match.group(3)
        if not row["cluster"].isdigit() or int(row["cluster"]) != int(cluster):
            found.setdefault("used", []).append(f"{where}: {instance} is in cluster {cluster}, not {row['cluster']}")
        if row["master"] != cells[instance]:
            found.setdefault("used", []).append(f"{where}: {instance} is {cells[instance]} in the netlist, "
                                                f"not {row['master']}")
        if not row["function"]:
            found.setdefault("used", []).append(f"{where}: {instance} has no function")
        if not role.startswith("flop"):
            if row["register"]:
                found.setdefault("used", []).append(f"{where}: {instance} is a gate, but names register "
                                                    f"{row['register']}")
            continue
        if instance not in used_flops:
            found.setdefault("used", []).append(f"{where}: {instance} is on the list, but its D is still on its "
                                                f"cluster's tie-low net")
        register = row["register"]
        if not register:
            found.setdefault("used", []).append(f"{where}: {instance} is a flop and names no register")
        elif register in implemented:
            found.setdefault("used", []).append(f"{where}: {register} is implemented by both {implemented[register]} "
                                                f"and {instance}")
        else:
            implemented[register] = instance
    flops = sum(1 for instance in listed if SPARE_FLOP[level].match(instance))
    say(f"used-spare list {arguments.used_spares}: {len(rows)} spares, {flops} of them flops")
    return implemented, listed


def compare_synthesized(arguments):
    """Chains of a placed or routed netlist against the synthesized netlist of the same run: every register
    on a chain under its RTL name or as the spare flop that an ECO's used-spare list names for it, spare flops
    of the level as the only others, every spare flop on a chain, and the reset synchronizers as the only
    storage cells off the chains."""
    folder = Path(arguments.out)
    say(f"tracing {arguments.netlist}")
    module, _, chains, problems, _ = trace_design(arguments.netlist, arguments.platform, folder / "models",
                                                  arguments.block, arguments.sram, unchained=False)
    report_trace(chains, problems)
    level = level_of(module)
    found = {}
    broken = problems + [f"chain {chain['chain']} {chain['problem']}" for chain in chains if chain["problem"]]
    for message in broken:
        found.setdefault("broken", []).append(message)

    # Chain lengths, for the record and against the expected ones
    lengths = ",".join("broken" if chain["length"] is None else str(chain["length"]) for chain in chains)
    say(f"chain lengths in flops, chain 0 first: {lengths}")
    if arguments.expect_lengths:
        if lengths != arguments.expect_lengths:
            found.setdefault("length", []).append(f"chain lengths {lengths}, expected {arguments.expect_lengths}")
        else:
            say("chain lengths as expected")

    # Registers of the synthesized netlist
    say(f"reading the synthesized netlist {arguments.synthesized}")
    modules, _ = read_netlist(arguments.synthesized)
    synthesized = only_module(modules, arguments.synthesized)
    if synthesized.name != module.name:
        raise CannotRun(f"{arguments.synthesized} holds {synthesized.name}, not {module.name}")
    registers = by_rtl_name(synthesized.instances, arguments.synthesized)
    synchronizers = {name for name, (_, cell) in registers.items() if SYNCHRONIZER.match(cell)}
    if not registers:
        raise CannotRun(f"{arguments.synthesized} holds no register")

    # Storage cells of the layout, on and off the chains
    storage = {plain(instance.name): instance.cell for instance in module.instances if STORAGE.match(instance.cell)}
    layout = by_rtl_name(module.instances, arguments.netlist)
    chained = {plain(name) for chain in chains for name in chain["flops"]}
    spares = {name for name in storage if SPARE_FLOP[level].match(name)}
    scanned = registers.keys() - synchronizers
    say(f"synthesized netlist: {len(registers)} registers, {len(synchronizers)} of them reset synchronizers")
    say(f"layout: {len(storage)} storage cells, {len(chained)} on {plural(len(chains), 'chain')}, "
        f"{len(spares)} spare flops of the {level}")

    # Spare flops used by an ECO, each on the list with the register that it implements
    used_flops = used_flops_of(module, level, spares)
    implemented, listed = {}, set()
    if arguments.used_spares:
        implemented, listed = judge_used_list(arguments, module, level, used_flops, found)
    say(f"spare flops with D off their cluster's tie-low net: {len(used_flops)}")
    unlisted = sorted(set(used_flops) - listed)
    if unlisted:
        found.setdefault("used", []).append(
            f"{are(len(unlisted), 'spare flop')} used, with D off the cluster's tie-low net, but not on the "
            f"used-spare list: {' '.join(f'{name} (D on {used_flops[name]})' for name in unlisted)}")
    located = {name: cell_name for name, (cell_name, _) in layout.items()}
    for register, spare in sorted(implemented.items()):
        if register not in registers:
            found.setdefault("used", []).append(f"{spare} is listed as {register}, which is not a register of the "
                                                f"synthesized netlist")
        elif register in layout:
            found.setdefault("used", []).append(f"{spare} is listed as {register}, which the layout also holds "
                                                f"under its own name {layout[register][0]}")
        else:
            located[register] = spare
            chain = next((chain["chain"] for chain in chains if spare in map(plain, chain["flops"])), None)
            say(f"register {register} ({registers[register][0]}) is the used spare flop {spare}, "
                f"{'on no chain' if chain is None else f'on chain {chain}'}")

    # Every register on a chain under its RTL name
    renamed = sorted(registers[name][0] for name in scanned if name in layout and layout[name][0] != registers[name][0])
    if renamed:
        say(f"{are(len(renamed), 'register')} in the layout with another synthesis suffix: {listing(renamed)}")
    absent = sorted(registers[name][0] for name in registers.keys() - located.keys())
    off_chain = sorted(located[name] if located[name] == layout.get(name, ("",))[0] else
                       f"{registers[name][0]} (as {located[name]})"
                       for name in scanned & located.keys() if located[name] not in chained)
    say(f"registers on a chain: {len(scanned) - len(absent) - len(off_chain)} of {len(scanned)}")
    if absent:
        listed_too = " nor on the used-spare list" if arguments.used_spares else ""
        found.setdefault("missing", []).append(f"{are(len(absent), 'register')} not in the layout under its name"
                                               f"{listed_too}: {listing(absent)}")
    if off_chain:
        found.setdefault("missing", []).append(f"{are(len(off_chain), 'register')} on no chain: {listing(off_chain)}")

    # Spare flops as the only other chain flops
    register_cells = {located[name] for name in scanned & located.keys()}
    others = sorted(chained - register_cells - spares)
    if others:
        found.setdefault("extra", []).append(f"{are(len(others), 'chain flop')} neither a register of the synthesized "
                                             f"netlist nor a spare flop of the {level}: {listing(others)}")
    loose = sorted(spares - chained)
    say(f"spare flops on a chain: {len(spares & chained)} of {len(spares)}")
    if loose:
        found.setdefault("spare", []).append(f"{are(len(loose), 'spare flop')} on no chain: {listing(loose)}")
    if not spares and not arguments.allow_no_spares:
        found.setdefault("spare", []).append(f"the layout holds no spare flop of the {level}")

    # Storage cells off the chains
    unchained = sorted(storage.keys() - chained)
    allowed = [name for name in unchained if SYNCHRONIZER.match(storage[name])]
    say(f"storage cells off the chains: {len(unchained)}, {len(allowed)} of them reset synchronizers"
        f"{': ' + listing(allowed, 50) if allowed else ''}")
    stray = [name for name in unchained if name not in allowed and name not in register_cells and name not in spares]
    if stray:
        found.setdefault("unscanned", []).append(f"{are(len(stray), 'storage cell')} off the chains and not a reset "
                                                 f"synchronizer: {listing(stray)}")

    # Figures for the run record
    record = {"netlist": arguments.netlist, "synthesized": arguments.synthesized,
              "used_spares": arguments.used_spares, "chain_lengths": [chain["length"] for chain in chains],
              "chains": [{"chain": chain["chain"], "length": chain["length"], "inverting": chain["inverting"],
                          "own_flops": len(chain["flops"]), "blocks": chain["blocks"],
                          "spare_flops": len(chain["spares"]) + chain["block_spares"]} for chain in chains],
              "registers": len(scanned), "synchronizers": len(synchronizers), "spare_flops": len(spares),
              "used_spare_flops": {spare: register for register, spare in implemented.items()},
              "findings": found}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "compare.json").write_text(json.dumps(record, indent=1) + "\n")
    used = f", {len(implemented)} of them as used spare flops" if implemented else ""
    return compare_verdict(found, arguments, "the chains do not hold the synthesized registers and the spares alone",
                           f"every register of the synthesized netlist{used} and {plural(len(spares), 'spare flop')} "
                           f"on the chains ({lengths} flops), {len(allowed)} reset synchronizers off them")


def command_compare_test(arguments):
    """The netlist against its synthesized netlist must pass, and each bad copy fail for its stated reasons."""
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    say(f"good netlist {arguments.netlist}")
    good = argparse.Namespace(**vars(arguments))
    good.expect_fail = ""
    if compare_synthesized(good):
        say("FAIL: the good netlist does not pass the comparison")
        return 1
    defects = tomllib.loads(Path(arguments.cases).read_text())["defect"]
    module, text, chains, _, _ = trace_design(arguments.netlist, arguments.platform, folder / "models",
                                              arguments.block, arguments.sram)
    wrong = []
    for defect in defects:
        unknown = set(defect["expect"].split(",")) - set(COMPARE_REASONS)
        if unknown:
            raise CannotRun(f"defect {defect['name']} expects unknown reasons {sorted(unknown)}")
        copy, description = derive_defect(module, text, chains, defect, arguments.netlist)
        copy_path = folder / defect["name"] / Path(arguments.netlist).name
        copy_path.parent.mkdir(parents=True, exist_ok=True)
        copy_path.write_text(copy)
        say(f"defect {defect['name']}: {description}")
        bad = argparse.Namespace(**vars(arguments))
        bad.netlist = str(copy_path)
        bad.expect_fail = defect["expect"]
        if compare_synthesized(bad):
            wrong.append(defect["name"])
    if wrong:
        say(f"FAIL: {len(wrong)} of {len(defects)} bad copies did not fail as expected: {', '.join(wrong)}")
        return 1
    say(f"PASS: the good netlist passed and all {len(defects)} bad copies failed for their stated reasons")
    return 0


def edited(text, edits, path):
    """Text with each [old, new] pair of a case replaced, every old text found exactly once."""
    for old, new in edits:
        if text.count(old) != 1:
            raise CannotRun(f"{path}: the case's edit {old!r} matches {text.count(old)} times, not once")
        text = text.replace(old, new)
    return text


def command_compare_cases(arguments):
    """Small netlists against their synthesized netlists and used-spare lists, each case with its outcome."""
    cases_path = Path(arguments.cases)
    here = cases_path.parent
    cases = tomllib.loads(cases_path.read_text())["case"]
    folder = Path(arguments.out)
    wrong = []
    for case in cases:
        name, expect = case["name"], case["expect"]
        unknown = set(expect.split(",")) - set(COMPARE_REASONS) - {"", "cannot-run"}
        if unknown:
            raise CannotRun(f"case {name} expects unknown reasons {sorted(unknown)}")
        case_folder = folder / name
        case_folder.mkdir(parents=True, exist_ok=True)
        run = argparse.Namespace(platform=arguments.platform, out=str(case_folder), block=None, sram=None,
                                 allow_no_spares=False, expect_lengths=case.get("lengths", ""),
                                 expect_fail="" if expect == "cannot-run" else expect, used_spares=None)
        say(f"case {name}: {case['description']}")

        # Copy the inputs with the case's edits
        for key in ("netlist", "synthesized", "used_spares"):
            source = case[key] if key != "used_spares" else case.get(key)
            if source is None:
                continue
            copy = case_folder / Path(source).name
            if (here / source).exists():
                copy.write_text(edited((here / source).read_text(), case.get(f"edit_{key}", []), here / source))
            else:
                copy.unlink(missing_ok=True)
            setattr(run, key, str(copy))
        try:
            status = compare_synthesized(run)
            ran = True
        except CannotRun as error:
            say(f"FAIL: cannot run: {error}")
            ran = False
        good = not ran if expect == "cannot-run" else ran and status == 0
        if good:
            say(f"case {name}: {'passed' if not expect else 'failed (' + expect + ')'} as it must")
        else:
            wrong.append(name)
            say(f"case {name}: WRONG OUTCOME, expected {expect or 'a pass'}")
    if wrong:
        say(f"FAIL: {len(wrong)} of {len(cases)} cases gave the wrong outcome: {', '.join(wrong)}")
        return 1
    say(f"PASS: all {len(cases)} cases gave their expected outcome")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "trace", "defect", "test", "compare", "compare-test"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--platform", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--block", help="netlist of the tile, for a level that holds tiles")
        command.add_argument("--sram", help="model of the SRAM, for a level that holds SRAMs")
        if name in ("run", "test"):
            command.add_argument("--sim", required=True, help="simulator command line")
            command.add_argument("--bench", required=True, choices=sorted(BENCHES))
            command.add_argument("--timeout", type=int, default=600)
        if name in ("defect", "test", "compare-test"):
            command.add_argument("--cases", required=True)
        if name == "defect":
            command.add_argument("--name", required=True)
        if name in ("compare", "compare-test"):
            command.add_argument("--synthesized", required=True, help="synthesized netlist of the same run")
            command.add_argument("--allow-no-spares", action="store_true",
                                 help="pass a layout without spare cells, as those before release 1.3")
            command.add_argument("--used-spares", help="used-spare list of an ECO (CSV: instance, cluster, master, "
                                                       "function, register), whose spare flops implement the "
                                                       "registers that it names")
            command.add_argument("--expect-lengths", default="",
                                 help="chain lengths in flops that the chains must have, chain 0 first, "
                                      "comma-separated")
        if name == "compare":
            command.add_argument("--expect-fail", default="", help=f"reasons that a bad input must give, of "
                                                                   f"{', '.join(COMPARE_REASONS)}")
    cases = commands.add_parser("compare-cases")
    cases.add_argument("--platform", required=True)
    cases.add_argument("--out", required=True)
    cases.add_argument("--cases", required=True, help="cases of small netlists with their expected outcomes")
    arguments = parser.parse_args()
    try:
        return {"run": command_run, "trace": command_trace, "defect": command_defect, "test": command_test,
                "compare": compare_synthesized, "compare-test": command_compare_test,
                "compare-cases": command_compare_cases}[arguments.command](arguments)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        say(f"FAIL: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
