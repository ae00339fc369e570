#!/usr/bin/env python3
# Layout target checks
import argparse
import re
import sys

# Targets of the specification
UTILIZATION_TARGET = 58.0
UTILIZATION_BAND = (57.0, 60.0)
CHANNEL_LIMIT_UM = 10.0
TILE = "ags_tile"
TILES = 8
HOLD_LIMIT = 8.0
SLVT_LIMIT = 32.0

# Hold buffers of the top by what their chain feeds or starts from, as the cell-kind count names them
HOLD_KINDS = ("hold_sram", "hold_port", "hold_tile", "hold_register")

# Spare cells go by their instance names, at either level
SPARE_CELL = re.compile(r"^(tile|top)_spare_(\d{3})_(nand2_[01]|nor2_[01]|inv_[01]|aoi21|oai21|xor2|buf|flop_[01]"
                        r"|tielo|tiehi)$")

# Hold repair names each buffer it inserts hold<N>. Delay cells of the kit count as hold
# buffers whatever their name, although the flow bars them today.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
EPSILON = 0.0005


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, category, message):
        self.failures.append(category)
        print(f"layout: FAIL {category}: {message}")


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, kind = words[1], "MACRO"
                    macros[name] = {"size": None, "class": None}
                elif words[0] == "SITE" and len(words) > 1 and name is None:
                    name, kind = words[1], "SITE"
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and kind == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:])
    return macros, sites


def read_def(path, sites):
    layout = {"path": path, "rows": [], "components": []}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(number) for number in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    layout["rows"].append(line.strip())
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    layout["declared"] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                add_component(layout, statement.strip())
                statement = ""
    if "units" not in layout or "die" not in layout:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if section is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if len(layout["components"]) != layout["declared"]:
        raise Unreadable(f"{path} declares {layout['declared']} components and holds {len(layout['components'])}")
    units = layout["units"]
    layout["row_boxes"] = [row_box(row, units, sites, path) for row in layout["rows"]]
    print(f"layout: read {path}: {len(layout['components'])} components, {len(layout['rows'])} rows")
    return layout


def add_component(layout, statement):
    words = statement.replace("\\", "").split()
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{layout['path']}: unreadable component {statement[:80]}")
    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    units = layout["units"]
    layout["components"].append({
        "name": words[1],
        "master": words[2],
        "x": int(place.group(2)) / units if place else None,
        "y": int(place.group(3)) / units if place else None,
        "orient": place.group(4) if place else None})


def row_box(row, units, sites, path):
    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", row)
    if not match:
        raise Unreadable(f"{path}: unreadable row {row[:80]}")
    site = match.group(1)
    if site not in sites:
        raise Unreadable(f"{path}: no LEF gives the size of site {site}")
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
    width, height = sites[site]
    return [x / units, y / units,
            (x + (count_x - 1) * step_x) / units + width,
            (y + (count_y - 1) * step_y) / units + height]


def kind_of(component, macros, path):
    master = macros.get(component["master"])
    if master is None or master["size"] is None or master["class"] is None:
        raise Unreadable(f"{path}: no LEF size or class for {component['master']}")
    macro_class = master["class"]
    if macro_class.startswith("BLOCK"):
        return "macro"
    if macro_class == "CORE SPACER":
        return "fill"
    if macro_class == "CORE WELLTAP" or macro_class.startswith("ENDCAP"):
        return "tap"
    return "logic"


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def area_by_kind(layout, macros):
    """Area and count of each kind. Spare cells are logic cells, and are also summed apart."""
    areas = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0, "spare": 0.0}
    counts = {"logic": 0, "tap": 0, "fill": 0, "macro": 0, "spare": 0}
    clusters = set()
    for component in layout["components"]:
        kind = kind_of(component, macros, layout["path"])
        width, height = macros[component["master"]]["size"]
        areas[kind] += width * height
        counts[kind] += 1
        spare = SPARE_CELL.match(component["name"])
        if spare and kind == "logic":
            areas["spare"] += width * height
            counts["spare"] += 1
            clusters.add(spare.group(2))
    counts["clusters"] = len(clusters)
    return areas, counts


def spare_words(areas, counts):
    return (f"{counts['spare']} spare cells of {counts['clusters']} clusters, {areas['spare']:.1f} um2"
            if counts["spare"] else "no spare cells")


def split_label(text):
    if "=" not in text:
        raise Unreadable(f"expected LABEL=DEF, got {text}")
    label, path = text.split("=", 1)
    return label, path


def check_utilization(check, arguments, macros, sites):
    low, high = UTILIZATION_BAND
    print(f"layout: utilization target {UTILIZATION_TARGET:.0f}% (the specification's, at which the tile's "
          f"core is sized), held to {low:.0f}% to {high:.0f}% at stage {arguments.held}")
    print("layout: cell area is that of every standard cell but fill, taps and end caps included, "
          "over the area of the placement rows; spare cells count, and the figure without them is reported")
    print("layout: other bounds: cells and fill must fit in the rows, and every stage must have one core")
    stages = dict(split_label(text) for text in arguments.stage)
    if len(stages) != len(arguments.stage):
        raise Unreadable("two stages have the same label")
    if arguments.held not in stages:
        raise Unreadable(f"no stage {arguments.held} among {', '.join(stages)}")
    cores = {}
    for label, path in stages.items():
        layout = read_def(path, sites)
        areas, counts = area_by_kind(layout, macros)
        rows = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout["row_boxes"])
        if rows <= 0:
            raise Unreadable(f"{path} has no placement rows")
        cells = areas["logic"] + areas["tap"]
        utilization = 100.0 * cells / rows
        without_taps = 100.0 * areas["logic"] / rows
        without_spares = 100.0 * (cells - areas["spare"]) / rows
        print(f"layout: {label}: {counts['logic']} cells {areas['logic']:.1f} um2 ({spare_words(areas, counts)}), "
              f"{counts['tap']} taps {areas['tap']:.1f} um2, {counts['fill']} fill {areas['fill']:.1f} um2, "
              f"rows {rows:.1f} um2")
        print(f"layout: {label}: utilization {utilization:.2f}% with the spare cells, {without_spares:.2f}% without "
              f"them ({without_taps:.2f}% without taps), {utilization - UTILIZATION_TARGET:+.2f} points against the "
              f"target")
        if areas["macro"] > 0:
            print(f"layout: {label}: {counts['macro']} macros are left out of the cell area")

        # Hold the sizing stage to the band
        if label == arguments.held:
            if utilization > high:
                check.fail("dense", f"{label}: utilization {utilization:.2f}% is over {high:.0f}%")
            elif utilization < low:
                check.fail("sparse", f"{label}: utilization {utilization:.2f}% is under {low:.0f}%")
            else:
                print(f"layout: {label}: within {low:.0f}% to {high:.0f}%")

        # Check the clear bounds
        covered = cells + areas["fill"]
        if covered > rows + EPSILON:
            check.fail("capacity", f"{label}: cells and fill cover {covered:.1f} um2, more than the "
                       f"{rows:.1f} um2 of the rows")
        cores[label] = (tuple(layout["die"]), round(rows, 3))
    if len(set(cores.values())) > 1:
        check.fail("core", "the stages have different dies or rows: " +
                   ", ".join(f"{label} {rows} um2" for label, (_, rows) in cores.items()))


def check_channels(check, arguments, macros, sites):
    print(f"layout: channels between tiles at most {CHANNEL_LIMIT_UM:.0f} um (the specification's), "
          "with no cell of any kind in them, fill and taps included")
    layout = read_def(arguments.def_path, sites)
    tiles = sorted((component for component in layout["components"] if component["master"] == TILE),
                   key=lambda component: component["x"] if component["x"] is not None else 0.0)
    if len(tiles) != TILES or any(tile["x"] is None for tile in tiles):
        check.fail("tiles", f"expected {TILES} placed {TILE} instances, found {len(tiles)}")
        return
    boxes = [box_of(tile, macros) for tile in tiles]
    channels = []
    for index in range(TILES - 1):
        west, east = boxes[index], boxes[index + 1]
        names = f"{tiles[index]['name']} and {tiles[index + 1]['name']}"
        bottom, top = max(west[1], east[1]), min(west[3], east[3])
        width = east[0] - west[2]
        if top <= bottom:
            check.fail("tiles", f"{names} do not face each other")
            continue
        if width <= EPSILON:
            check.fail("width", f"{names} touch or overlap ({width:.3f} um)")
            continue
        if width > CHANNEL_LIMIT_UM + EPSILON:
            check.fail("width", f"channel between {names} is {width:.3f} um wide, over {CHANNEL_LIMIT_UM:.0f} um")
        channels.append((names, [west[2], bottom, east[0], top]))
    print("layout: channel widths " + " ".join(f"{box[2] - box[0]:.3f}" for _, box in channels) + " um")

    # Find every cell in a channel
    found = {"logic": 0, "tap": 0, "fill": 0, "macro": 0}
    intruders = []
    for component in layout["components"]:
        if component["master"] == TILE or component["x"] is None:
            continue
        kind = kind_of(component, macros, layout["path"])
        box = box_of(component, macros)
        for names, channel in channels:
            if overlaps(box, channel):
                found[kind] += 1
                intruders.append((names, component, kind))
    print("layout: cells in channels: " + ", ".join(f"{count} {kind}" for kind, count in found.items()))
    for names, component, kind in intruders[:10]:
        check.fail("cells", f"{kind} cell {component['name']} ({component['master']}) lies in the channel "
                   f"between {names}")
    if len(intruders) > 10:
        check.fail("cells", f"{len(intruders) - 10} more cells lie in channels")

    # Rows across a channel would let fill and taps in later
    crossing = sum(1 for row in layout["row_boxes"] for _, channel in channels if overlaps(row, channel))
    print(f"layout: placement rows across channels: {crossing}")


def check_hold(check, arguments, macros, sites):
    print(f"layout: hold buffers under {HOLD_LIMIT:.0f}% of the tile's cell area (the specification's); "
          "hold buffers are the cells named hold<N> and any kit delay cell")
    print("layout: cell area is that of every standard cell but fill, taps and end caps; spare cells count in it "
          "and are never hold buffers, and hold buffers on the spare flops' chain links count as the design's")
    layout = read_def(arguments.def_path, sites)
    areas, counts = area_by_kind(layout, macros)
    hold_area = 0.0
    masters = {}
    for component in layout["components"]:
        if HOLD_NAME.match(component["name"]) or DELAY_CELL.match(component["master"]):
            if kind_of(component, macros, layout["path"]) != "logic":
                raise Unreadable(f"{component['name']} is named as a hold buffer but is a "
                                 f"{kind_of(component, macros, layout['path'])} cell")
            width, height = macros[component["master"]]["size"]
            hold_area += width * height
            masters[component["master"]] = masters.get(component["master"], 0) + 1
    hold_cells = sum(masters.values())
    if areas["logic"] <= 0:
        raise Unreadable(f"{layout['path']} has no standard cells")
    share = 100.0 * hold_area / areas["logic"]
    with_taps = 100.0 * hold_area / (areas["logic"] + areas["tap"])
    print(f"layout: {hold_cells} hold buffers, {hold_area:.1f} um2 of {areas['logic']:.1f} um2 "
          f"in {counts['logic']} cells ({spare_words(areas, counts)})")
    print("layout: by master " + ", ".join(f"{count} {master}" for master, count in
                                            sorted(masters.items(), key=lambda item: -item[1])[:6]))
    without_spares = 100.0 * hold_area / (areas["logic"] - areas["spare"])
    print(f"layout: hold buffer share {share:.2f}% with the spare cells in the cell area, {without_spares:.2f}% "
          f"without them ({with_taps:.2f}% with taps)")
    if hold_cells == 0:
        print("layout: note: no hold buffers found; a repair that names them otherwise is not counted")
    if share >= HOLD_LIMIT:
        check.fail("hold", f"hold buffers take {share:.2f}% of the cell area, not under {HOLD_LIMIT:.0f}%")
    if arguments.top_kinds:
        top_hold_kinds(arguments.top_kinds)


def top_hold_kinds(path):
    """The top's hold buffers by kind, from the last row of a cell-kind table; reported, not judged."""
    try:
        lines = [line.split(",") for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    if len(lines) < 2 or lines[0][0] != "stage":
        raise Unreadable(f"{path} has no header and row of cell kinds")
    header, row = lines[0], lines[-1]
    missing = [kind for kind in HOLD_KINDS if kind not in header]
    if missing or len(row) != len(header):
        raise Unreadable(f"{path}: no column {', '.join(missing)}" if missing else f"{path}: a row of {len(row)} "
                         f"values under {len(header)} columns")
    try:
        counts = {kind: int(row[header.index(kind)]) for kind in HOLD_KINDS}
    except ValueError:
        raise Unreadable(f"{path}: a count that is not a whole number in {','.join(row)}")
    print(f"layout: top at stage {row[0]}: {sum(counts.values())} hold buffers, " +
          ", ".join(f"{count} {kind.replace('hold_', '')}" for kind, count in counts.items()) +
          " (by what each chain feeds or starts from)")


def check_slvt(check, arguments, macros, sites):
    print(f"layout: SLVT at most {SLVT_LIMIT:.0f}% of cells (the specification's) at each level and over the "
          "whole shard, counted as instances of standard cells without fill, taps and end caps; macros are counted "
          "at their own level")
    print("layout: spare cells count as cells of their level by their own threshold (RVT), and the share "
          "without them is reported")
    figures = {}
    for text in arguments.level:
        label, path = split_label(text)
        layout = read_def(path, sites)
        logic = {"SL": 0, "L": 0, "R": 0}
        physical = {"SL": 0, "L": 0, "R": 0}
        spare = {"SL": 0, "L": 0, "R": 0}
        macro_count = {}
        for component in layout["components"]:
            kind = kind_of(component, macros, path)
            if kind == "macro":
                macro_count[component["master"]] = macro_count.get(component["master"], 0) + 1
                continue
            match = THRESHOLD.search(component["master"])
            if not match:
                raise Unreadable(f"{path}: cannot tell the threshold of {component['master']}")
            (logic if kind == "logic" else physical)[match.group(1)] += 1
            if kind == "logic" and SPARE_CELL.match(component["name"]):
                spare[match.group(1)] += 1
        cells = sum(logic.values())
        if cells == 0:
            raise Unreadable(f"{path} has no standard cells")
        share = 100.0 * logic["SL"] / cells
        everything = cells + sum(physical.values())
        with_physical = 100.0 * (logic["SL"] + physical["SL"]) / everything
        spares = sum(spare.values())
        without_spares = 100.0 * (logic["SL"] - spare["SL"]) / max(cells - spares, 1)
        figures[label] = (logic["SL"], cells, macro_count, spare["SL"], spares)
        print(f"layout: {label}: {cells} cells, SLVT {logic['SL']}, LVT {logic['L']}, RVT {logic['R']}; "
              f"fill and taps SLVT {physical['SL']}, LVT {physical['L']}, RVT {physical['R']}")
        print(f"layout: {label}: {spares} spare cells among them, SLVT {spare['SL']}, LVT {spare['L']}, "
              f"RVT {spare['R']}")
        print(f"layout: {label}: SLVT share {share:.2f}% with the spare cells, {without_spares:.2f}% without them "
              f"({with_physical:.2f}% with fill and taps)")
        if macro_count:
            print(f"layout: {label}: macros left out: " +
                  ", ".join(f"{count} {master}" for master, count in sorted(macro_count.items())))
        if share > SLVT_LIMIT:
            check.fail("slvt", f"{label}: SLVT is {share:.2f}% of cells, over {SLVT_LIMIT:.0f}%")
        if (share > SLVT_LIMIT) != (with_physical > SLVT_LIMIT):
            print(f"layout: {label}: note: counting fill and taps changes the verdict")

    # Report the flat share of the whole shard as well
    if "tile" in figures and "top" in figures:
        tile_slvt, tile_cells, _, tile_spare_slvt, tile_spares = figures["tile"]
        top_slvt, top_cells, top_macros, top_spare_slvt, top_spares = figures["top"]
        copies = top_macros.get(TILE, 0)
        if copies:
            cells = top_cells + copies * tile_cells
            flat = 100.0 * (top_slvt + copies * tile_slvt) / cells
            spares = top_spares + copies * tile_spares
            without = 100.0 * (top_slvt + copies * tile_slvt - top_spare_slvt - copies * tile_spare_slvt) / (
                cells - spares)
            print(f"layout: flat, top and {copies} tiles: {cells} cells, {spares} of them spare cells, "
                  f"SLVT share {flat:.2f}% with the spare cells, {without:.2f}% without them")
            if flat > SLVT_LIMIT:
                check.fail("slvt_shard", f"whole shard: SLVT is {flat:.2f}% of cells, over {SLVT_LIMIT:.0f}%")
        else:
            raise Unreadable(f"the top holds no {TILE}, so the whole shard's share cannot be counted")


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the specification's layout targets.")
    parser.add_argument("--lef", action="append", default=[], help="cell, kit and macro LEF files")
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated categories; passes only if exactly these fail")
    commands = parser.add_subparsers(dest="command", required=True)
    utilization = commands.add_parser("utilization")
    utilization.add_argument("--stage", action="append", required=True, help="LABEL=DEF of the tile")
    utilization.add_argument("--held", default="placement", help="LABEL of the stage held to the band")
    channels = commands.add_parser("channels")
    channels.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    hold = commands.add_parser("hold")
    hold.add_argument("--def", dest="def_path", required=True, help="the tile's final DEF")
    hold.add_argument("--top-kinds", help="the top's cell-kind table, whose last row is reported")
    slvt = commands.add_parser("slvt")
    slvt.add_argument("--level", action="append", required=True, help="LABEL=DEF, with LABEL tile or top")
    arguments = parser.parse_args()

    check = Check()
    try:
        macros, sites = read_lefs(arguments.lef)
        print(f"layout: {len(macros)} macros and {len(sites)} sites from {len(arguments.lef)} LEF files")
        {"utilization": check_utilization, "channels": check_channels, "hold": check_hold,
         "slvt": check_slvt}[arguments.command](check, arguments, macros, sites)
    except (Unreadable, OSError, ValueError) as error:
        check.fail("unreadable", str(error))

    found = set(check.failures)
    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        if found != expected:
            print(f"layout: FAIL the bad input should fail {sorted(expected)} and failed {sorted(found)}")
            return 1
        print(f"layout: PASS the bad input failed {sorted(expected)} as it should")
        return 0
    if found:
        print(f"layout: FAIL {arguments.command}: {len(check.failures)} failures")
        return 1
    print(f"layout: PASS {arguments.command}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
