#!/usr/bin/env python3
# Shard floorplan check
import argparse
import re
import sys
import tomllib

TILE = "ags_tile"
SRAM = "fakeram_256x128"
TILES = 8
TILE_GRID = 0.192
M4_GRID = 0.048
EPSILON = 0.0005
# DEF orientations without a turn, and those that put a left-edge pin on the east
PORTRAIT = {"N", "S", "FN", "FS"}
PINS_EAST = {"FN", "S"}
SOUTH_PORT = re.compile(r"^(load_|stat_|axi_|clk$|clk_div_en$|rst_n$|axi_rst_n$|test_mode$|scan_)")
# Routing layers, from the limits
TOP_SIGNAL_LAYER = None
TOP_SUPPLY_LAYER = None
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|INV)")


def layer_level(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Sizes of every macro, and pin shapes of the blocks."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = pin = layer = None
        block = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, block, pin = words[1], False, None
                elif macro and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif block and words[0] == "PIN":
                    pin = words[1]
                elif block and pin and words[0] == "LAYER":
                    layer = words[1]
                elif block and pin and words[0] == "RECT" and (macro, pin) not in pins:
                    pins[(macro, pin)] = (layer, [float(word) for word in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(),
              "routed_layers": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(word) for word in re.findall(r"-?\d+", line)]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                store(layout, section, statement.strip())
                statement = ""
    if "die" not in layout or "units" not in layout:
        sys.exit(f"check_floorplan_shard: {path} has no DIEAREA or UNITS")
    return layout


def store(layout, section, statement):
    units = layout["units"]
    statement = statement.replace("\\", "")
    words = statement.split()
    if section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    elif section == "PINS" and words[0] == "-":
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if shape and place:
            x, y = int(place.group(2)), int(place.group(3))
            pin["layer"] = shape.group(1)
            pin["box"] = [(x + int(shape.group(2))) / units, (y + int(shape.group(3))) / units,
                          (x + int(shape.group(4))) / units, (y + int(shape.group(5))) / units]
        layout["pins"].setdefault(words[1], pin)
        for layer in re.findall(r"\+ LAYER (\w+)", statement):
            layout["pins"][words[1]].setdefault("layers", set()).add(layer)
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(number) / units for number in re.findall(r"-?\d+", statement)]
        layout["blockages"].append(numbers[-4:])
    elif section == "SPECIALNETS":
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", statement))
    elif section == "NETS" and words[0] == "-":
        name = words[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+)", statement))
        if layers:
            layout["routed_layers"][name] = layers


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def covered(box, rectangles):
    """True if the rectangles cover the box (checked on a grid of sample points)."""
    steps = 20
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = box[0] + (box[2] - box[0]) * (0.001 + 0.998 * i / steps)
            y = box[1] + (box[3] - box[1]) * (0.001 + 0.998 * j / steps)
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, category, message):
        self.failures.append((category, message))
        print(f"check: FAIL {category}: {message}")


def check_tiles(check, layout, sizes, settings):
    components = layout["components"]
    names = sorted((name for name, item in components.items() if item["master"] == TILE),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if names != [f"u_tile_{t}" for t in range(TILES)]:
        check.fail("tiles", f"expected u_tile_0 to u_tile_7, found {names}")
        return None
    tiles = [components[name] for name in names]
    boxes = [bbox(tile, sizes) for tile in tiles]
    die = [value / 1.0 for value in layout["die"]]
    die = [die[0] / layout["units"], die[1] / layout["units"], die[2] / layout["units"], die[3] / layout["units"]]
    north = float(settings.get("SHARD_NORTH_UM", 5))
    channel_limit = float(settings.get("SHARD_CHANNEL_UM", 10))

    for name, tile, box in zip(names, tiles, boxes):
        if tile["status"] not in ("FIXED", "FIRM"):
            check.fail("tiles", f"{name} is {tile['status']}, not fixed")
        if tile["orient"] != "N":
            check.fail("tiles", f"{name} is {tile['orient']}; every tile must be R0")
        if not (on_grid(box[0], TILE_GRID) and on_grid(box[1], TILE_GRID)):
            check.fail("tiles", f"{name} origin ({box[0]:.3f}, {box[1]:.3f}) is off the {TILE_GRID} um track grid")
        if abs(box[1] - boxes[0][1]) > EPSILON:
            check.fail("tiles", f"{name} is at y {box[1]:.3f}, not in one row with u_tile_0 ({boxes[0][1]:.3f})")
        if die[3] - box[3] > north + EPSILON:
            check.fail("tiles", f"{name} top {box[3]:.3f} is more than {north} um below the die's north edge")

    channels = []
    for t in range(TILES - 1):
        west, east = boxes[t], boxes[t + 1]
        width = east[0] - west[2]
        if width <= 0:
            check.fail("channels", f"u_tile_{t} and u_tile_{t + 1} are not west to east apart ({width:.3f} um)")
        elif width > channel_limit + EPSILON:
            check.fail("channels", f"channel {t} is {width:.3f} um wide, over {channel_limit} um")
        channels.append([west[2], boxes[0][1], east[0], die[3]])
    print(f"check: tiles in one row at y {boxes[0][1]:.3f}, channels "
          + " ".join(f"{channel[2] - channel[0]:.3f}" for channel in channels) + " um")
    return boxes, channels, die


def check_channels(check, layout, sizes, channels):
    for t, channel in enumerate(channels):
        if channel[2] <= channel[0]:
            continue
        if not covered(channel, layout["blockages"]):
            check.fail("channels", f"channel {t} is not covered by a placement blockage")
    intruders = []
    for name, item in layout["components"].items():
        if item["master"] in (TILE, SRAM) or item["x"] is None or item["master"] not in sizes:
            continue
        box = bbox(item, sizes)
        for t, channel in enumerate(channels):
            if overlaps(box, channel):
                intruders.append((t, name))
    for t, name in intruders[:10]:
        check.fail("channels", f"cell {name} lies in channel {t}")
    if len(intruders) > 10:
        check.fail("channels", f"{len(intruders) - 10} more cells lie in channels")
    unknown = {item["master"] for item in layout["components"].values() if item["master"] not in sizes}
    if unknown:
        check.fail("channels", f"no LEF size for {sorted(unknown)[:5]}")


def check_srams(check, layout, sizes, tile_boxes):
    components = layout["components"]
    srams = {name: item for name, item in components.items() if item["master"] == SRAM}
    remote = sorted(name for name in srams if "remote" in name)
    local = sorted(name for name in srams if "local" in name)
    if len(remote) != 4 or len(local) != 4 or len(srams) != 8:
        check.fail("srams", f"expected 4 remote and 4 local {SRAM}, found {sorted(srams)}")
        return
    row_bottom = tile_boxes[0][1]
    for name, item in srams.items():
        box = bbox(item, sizes)
        if item["status"] not in ("FIXED", "FIRM"):
            check.fail("srams", f"{name} is {item['status']}, not fixed")
        if item["orient"] not in PORTRAIT:
            check.fail("srams", f"{name} is turned ({item['orient']}); SRAMs stay portrait")
        if not on_grid(box[1], M4_GRID):
            check.fail("srams", f"{name} y {box[1]:.3f} puts its M4 pins off the tracks")
        if box[3] > row_bottom + EPSILON:
            check.fail("srams", f"{name} reaches into the tile row ({box[3]:.3f} > {row_bottom:.3f})")
    for first in srams:
        for second in srams:
            if first < second and overlaps(bbox(srams[first], sizes), bbox(srams[second], sizes)):
                check.fail("srams", f"{first} and {second} overlap")

    # Remote SRAMs at the west end, pins facing east
    west_edge = max(bbox(srams[name], sizes)[2] for name in remote)
    for name in remote:
        if srams[name]["orient"] not in PINS_EAST:
            check.fail("srams", f"{name} pins do not face east ({srams[name]['orient']})")
    for name in local:
        if bbox(srams[name], sizes)[0] < west_edge - EPSILON:
            check.fail("srams", f"{name} lies among the remote SRAMs at the west end")

    # Local SRAM k under tiles 2k and 2k+1
    order = sorted(local, key=lambda name: int(re.findall(r"\d+", name)[-1]))
    for k, name in enumerate(order):
        box = bbox(srams[name], sizes)
        low, high = tile_boxes[2 * k][0], tile_boxes[2 * k + 1][2]
        if box[0] < low - EPSILON or box[2] > high + EPSILON:
            check.fail("srams", f"{name} ({box[0]:.3f} to {box[2]:.3f}) is not under tiles {2 * k} and {2 * k + 1}")
    print(f"check: {len(srams)} SRAMs, remote {[srams[name]['orient'] for name in remote]},"
          f" local {[srams[name]['orient'] for name in order]}")


def check_pins(check, layout, lef_pins, tile_boxes, die):
    # Ring pins stay under the pass-through pins of their edge, which line up with the end tiles'
    # pins. The strip's top may lie under the lowest ring pin, since the tile grows into the strip
    # while the shard's pins keep their places.
    lowest = {}
    for name, pin in layout["pins"].items():
        port = re.sub(r"\[\d+\]$", "", name)
        if port in ("pt_in_data", "pt_out_data") and pin["box"] is not None:
            middle = (pin["box"][1] + pin["box"][3]) / 2
            lowest[port] = min(lowest.get(port, middle), middle)
    row_bottom = tile_boxes[0][1]
    ring_top = {"ring_in_": lowest.get("pt_in_data", row_bottom), "ring_out_": lowest.get("pt_out_data", row_bottom)}
    counts = {"west": 0, "east": 0, "south": 0, "pass-through": 0}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box is None:
            check.fail("pins", f"{name} is not placed")
            continue
        west = abs(box[0] - die[0]) < EPSILON
        east = abs(box[2] - die[2]) < EPSILON
        south = abs(box[1] - die[1]) < EPSILON
        middle = (box[1] + box[3]) / 2
        port = re.sub(r"\[\d+\]$", "", name)
        if port in ("pt_in_data", "pt_out_data"):
            tile, edge = ("u_tile_0", west) if port == "pt_in_data" else ("u_tile_7", east)
            shape = lef_pins.get((TILE, name))
            if not edge:
                check.fail("pins", f"{name} is not on the {'west' if port == 'pt_in_data' else 'east'} edge")
            elif shape is None:
                check.fail("pins", f"{TILE} has no pin {name}")
            else:
                index = 0 if port == "pt_in_data" else 7
                height = tile_boxes[index][1] + (shape[1][1] + shape[1][3]) / 2
                if abs(middle - height) > EPSILON or pin["layer"] != shape[0]:
                    check.fail("pins", f"{name} at {middle:.3f} on {pin['layer']}, {tile}'s pin at {height:.3f} on {shape[0]}")
            counts["pass-through"] += 1
        elif name.startswith("ring_in_"):
            if not west or middle >= ring_top["ring_in_"]:
                check.fail("pins", f"{name} is not on the west edge under the pass-through pins")
            counts["west"] += 1
        elif name.startswith("ring_out_"):
            if not east or middle >= ring_top["ring_out_"]:
                check.fail("pins", f"{name} is not on the east edge under the pass-through pins")
            counts["east"] += 1
        elif SOUTH_PORT.match(name):
            if not south:
                check.fail("pins", f"{name} is not on the south edge")
            counts["south"] += 1
        else:
            check.fail("pins", f"{name} belongs to no edge")
        if layer_level(pin["layer"]) > layer_level(TOP_SIGNAL_LAYER):
            check.fail("layers", f"signal pin {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
    print("check: pins " + ", ".join(f"{count} {side}" for side, count in counts.items()))


def check_layers(check, layout, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != TOP_SIGNAL_LAYER:
        check.fail("layers", f"MAX_ROUTING_LAYER is {top or 'unset'}, not {TOP_SIGNAL_LAYER}")
    above = sorted(layer for layer in layout["special_layers"] if layer_level(layer) > layer_level(TOP_SUPPLY_LAYER))
    if above:
        check.fail("layers", f"supply wires on {above}")
    for supply in ("VDD", "VSS"):
        pin = layout["pins"].get(supply)
        if pin is None or TOP_SUPPLY_LAYER not in pin.get("layers", set()):
            check.fail("layers", f"supply pin {supply} is not on {TOP_SUPPLY_LAYER}")
    high = [name for name, layers in layout["routed_layers"].items()
            if any(layer_level(layer) > layer_level(TOP_SIGNAL_LAYER) for layer in layers)]
    for name in high[:10]:
        check.fail("layers", f"signal net {name} is routed above {TOP_SIGNAL_LAYER}")


def check_scan(check, layout):
    """The top's two chains, from scan_in[8] and scan_in[9] to their outputs, hold every scan flop.
    A link may pass buffers that placement added, never logic."""
    components = layout["components"]
    loads = {}
    outputs = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Y"):
                outputs[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def next_link(net, chain):
        """Scan inputs and the chain's output port reached from a net through buffers."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif BUFFER.match(components.get(instance, {}).get("master", "")) and (instance, "Y") in outputs:
                    queue.append(outputs[(instance, "Y")])
        return found

    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    seen = set()
    port_nets = {pin: net for net, terminals in layout["nets"].items() for instance, pin in terminals if instance == "PIN"}
    for chain in (8, 9):
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        while net is not None:
            links = next_link(net, chain)
            if len(links) != 1:
                check.fail("scan", f"chain {chain} after {length} flops reaches {len(links)} scan inputs or outputs")
                break
            instance, pin = links[0]
            if instance == "PIN":
                ended = True
                break
            if instance in seen:
                check.fail("scan", f"chain {chain} passes {instance} twice")
                break
            seen.add(instance)
            length += 1
            net = outputs.get((instance, "QN"))
        if not ended:
            check.fail("scan", f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}]")
        print(f"check: scan chain {chain}, {length} flops")
    missing = flops - seen
    if missing:
        check.fail("scan", f"{len(missing)} scan flops are on neither chain, such as {sorted(missing)[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--limits", required=True, help="the level's locked limits, for the routing layers")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated categories that must fail; passes only if each of them does")
    parser.add_argument("lefs", nargs="*")
    args = parser.parse_args()

    global TOP_SIGNAL_LAYER, TOP_SUPPLY_LAYER
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        sys.exit(f"check_floorplan_shard: {args.limits} gives no [routing] top_layer and top_supply_layer")
    TOP_SIGNAL_LAYER = routing["top_layer"]
    TOP_SUPPLY_LAYER = routing["top_supply_layer"]
    settings = read_settings(args.settings)
    sizes, lef_pins = read_lefs(args.lef + args.lefs)
    for master in (TILE, SRAM):
        if master not in sizes:
            sys.exit(f"check_floorplan_shard: no LEF for {master}")
    print(f"check: reading {args.def_path}")
    layout = read_def(args.def_path)

    check = Check()
    placed = check_tiles(check, layout, sizes, settings)
    if placed:
        tile_boxes, channels, die = placed
        check_channels(check, layout, sizes, channels)
        check_srams(check, layout, sizes, tile_boxes)
        check_pins(check, layout, lef_pins, tile_boxes, die)
    check_layers(check, layout, settings)
    check_scan(check, layout)

    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        found = {category for category, _ in check.failures}
        if expected - found:
            print(f"check: FAIL the bad layout passed {sorted(expected - found)}")
            return 1
        print(f"check: PASS the bad layout failed {sorted(expected)} as it should")
        return 0
    if check.failures:
        print(f"check: FAIL {len(check.failures)} failures")
        return 1
    print("check: PASS")
    return 0


sys.exit(main())
