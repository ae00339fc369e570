#!/usr/bin/env python3
# Mask list of a metal-only ECO
import argparse
import csv
import hashlib
import json
import multiprocessing
import re
import struct
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers that a metal-only change may touch, in every datatype
METAL = re.compile(r"^[MV][1-9]$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# Record types whose date words are blanked before the streams are summed
DATED_RECORDS = {0x01, 0x05}
ENDLIB = 0x04

# Layouts and the per-process shape store of the workers, set before they fork
STATE = {}


class Unreadable(Exception):
    pass


def say(message):
    print(f"mask-list: {message}", flush=True)


def layer_key(info):
    return f"{info.layer}/{info.datatype}"


def sort_key(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


# Kit layer names

def kit_layer_names(platform):
    folder = Path(platform) / "KLayout"
    properties = sorted(folder.glob("*.lyp"))
    technologies = sorted(folder.glob("*.lyt"))
    if not properties and not technologies:
        raise Unreadable(f"no layer properties (.lyp) or technology (.lyt) under {folder}")
    names = {}

    # Read the layer properties, named like "19 / 0 M1 drawing"
    for path in properties:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{path}: {error}")
        for entry in root.iter("properties"):
            match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if not match or not words:
                continue
            purpose = "drawing"
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                purpose = words.pop().lower()
            names.setdefault(f"{match[1]}/{match[2]}", (" ".join(words), purpose))

    # Fill gaps from the technology's layer map, such as 'M1.LABEL : 19/2'
    for path in technologies:
        try:
            text = path.read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for base, purpose, layer, datatype in re.findall(r"'(\w+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault(f"{layer}/{datatype}", (base, (purpose or "drawing").lower()))

    if not names:
        raise Unreadable(f"no layer names found in {', '.join(str(path) for path in properties + technologies)}")
    return names, [str(path) for path in properties + technologies]


def layer_label(names, key):
    if key not in names:
        return ""
    base, purpose = names[key]
    return base if purpose == "drawing" else f"{base} {purpose}"


def layer_class(names, key):
    if key not in names:
        return "unnamed"
    return "metal" if METAL.match(names[key][0]) else "base"


# File sums

def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_md5(path):
    """MD5 of a GDS stream with the dates of the library and of every cell set to zero."""
    data = memoryview(Path(path).read_bytes())
    digest = hashlib.md5()
    position = 0
    start = 0
    while True:
        if position + 4 > len(data):
            raise Unreadable(f"{path} ends without ENDLIB at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path} holds a broken record at byte {position}")
        record = kind >> 8
        if record in DATED_RECORDS:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
        if record == ENDLIB:
            digest.update(data[start:position])
            return digest.hexdigest()


# Reading

def read_layout(path, role):
    if not Path(path).is_file():
        raise Unreadable(f"the {role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"the {role} GDS {path} cannot be read: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise Unreadable(f"the {role} GDS {path} holds no cell")
    return layout


def find_top(layout, name, role):
    if name:
        if not layout.has_cell(name):
            raise Unreadable(f"the {role} GDS has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"the {role} GDS has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}); "
                         "name one with --top")
    return tops[0]


def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty() and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                found.add(layer_key(layout.get_info(index)))
    return found


def shape_weights(layout):
    """Shapes on each layer summed over the cells, to hand out the largest layers first."""
    weights = Counter()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            weights[layer_key(layout.get_info(index))] += cell.shapes(index).size()
    return weights


# Layer comparison, run in the workers

def region(layout, cell, key, store):
    index = layout.find_layer(db.LayerInfo.from_string(key))
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def text_collection(layout, cell, key, store):
    index = layout.find_layer(db.LayerInfo.from_string(key))
    if index is None:
        return db.Texts()
    return db.Texts(cell.begin_shapes_rec(index), store)


def own_texts(layout, cell, key):
    """Labels drawn in each cell below and including cell, by cell name, not flattened."""
    index = layout.find_layer(db.LayerInfo.from_string(key))
    found = {}
    if index is None:
        return found
    for child in [cell.cell_index()] + list(cell.called_cells()):
        labels = Counter()
        for shape in layout.cell(child).shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels[(text.string, text.trans.rot, text.trans.is_mirror(), text.x, text.y)] += 1
        if labels:
            found[layout.cell(child).name] = labels
    return found


def compare_layer(task):
    scope, key = task
    if "store" not in STATE:
        STATE["store"] = db.DeepShapeStore()
        STATE["store"].threads = 1
    store = STATE["store"]
    eco_layout, base_layout = STATE["layouts"]
    eco_cell, base_cell = (layout.cell(index) for layout, index in zip(STATE["layouts"], STATE["cells"][scope]))
    started = time.time()

    eco = region(eco_layout, eco_cell, key, store)
    base = region(base_layout, base_cell, key, store)
    difference = eco ^ base
    result = {
        "scope": scope, "layer": key,
        "eco_shapes": eco.count(), "base_shapes": base.count(),
        "xor_shapes": difference.count(),
        "xor_area_um2": difference.area() * eco_layout.dbu * eco_layout.dbu,
        "eco_texts": 0, "base_texts": 0, "text_differences": 0,
    }

    # Compare the labels, which regions leave out
    # Flattened, a label is a small box at its place, so that moved, added and removed labels show
    # in the XOR. Their strings are compared in each cell of the same name, since a top holds
    # millions of cell pin labels, too many to flatten in Python.
    if key in STATE["text_layers"]:
        eco_texts = text_collection(eco_layout, eco_cell, key, store)
        base_texts = text_collection(base_layout, base_cell, key, store)
        result["eco_texts"] = eco_texts.count()
        result["base_texts"] = base_texts.count()
        moved = (eco_texts.polygons(1) ^ base_texts.polygons(1)).count()
        eco_strings = own_texts(eco_layout, eco_cell, key)
        base_strings = own_texts(base_layout, base_cell, key)
        renamed = 0
        for name in set(eco_strings) & set(base_strings):
            eco_labels, base_labels = eco_strings[name], base_strings[name]
            renamed += sum(((eco_labels - base_labels) + (base_labels - eco_labels)).values())
        result["text_differences"] = moved + renamed

    result["differs"] = bool(result["xor_shapes"] or result["text_differences"]
                             or result["eco_shapes"] != result["base_shapes"]
                             or result["eco_texts"] != result["base_texts"])
    result["seconds"] = round(time.time() - started, 1)
    return result


def run_tasks(tasks, jobs):
    if jobs <= 1:
        yield from map(compare_layer, tasks)
        return
    # Fork after reading, so that every worker shares the layouts without reading them again
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        yield from pool.imap_unordered(compare_layer, tasks)


# Reports

def write_reports(folder, stem, summary):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{stem}.json").write_text(json.dumps(summary, indent=1) + "\n")

    columns = ["layer", "name", "class", "changed", "eco_shapes", "base_shapes", "eco_texts", "base_texts",
               "xor_shapes", "xor_area_um2", "text_differences"]
    with open(folder / f"{stem}.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in summary["layers"]:
            writer.writerow(dict(row, xor_area_um2=f"{row['xor_area_um2']:.6f}"))

    lines = [f"Mask list of {summary['top']}", ""]
    lines.append(f"ECO GDS       {summary['eco']['path']}  md5 {summary['eco']['md5']}")
    lines.append(f"Base GDS      {summary['base']['path']}  md5 {summary['base']['md5']}")
    lines.append(f"Layer names   {', '.join(summary['layer_names'])}")
    lines.append(f"Layers        {len(summary['layers'])} compared, {len(summary['changed_layers'])} changed")
    lines.append("")
    changed = [row for row in summary["layers"] if row["changed"]]
    if changed:
        header = f"{'Layer':<9}{'Name':<14}{'Class':<8}{'ECO shapes':>12}{'Base shapes':>12}" \
                 f"{'XOR shapes':>11}{'XOR area um2':>14}{'ECO labels':>12}{'Base labels':>12}{'Labels differ':>15}"
        lines += ["Changed layers", header, "-" * len(header)]
        for row in changed:
            lines.append(f"{row['layer']:<9}{row['name'] or '(none)':<14}{row['class']:<8}{row['eco_shapes']:>12}"
                         f"{row['base_shapes']:>12}{row['xor_shapes']:>11}{row['xor_area_um2']:>14.4f}"
                         f"{row['eco_texts']:>12}{row['base_texts']:>12}{row['text_differences']:>15}")
    else:
        lines.append("Changed layers: none")
    lines.append("")

    tile = summary["tile"]
    if tile["changed_layers"]:
        lines.append(f"Tile cell {tile['cell']}: differs on {', '.join(tile['changed_layers'])}")
    else:
        lines.append(f"Tile cell {tile['cell']}: equal on all {tile['layers']} layers")
    if summary["tile_gds"]:
        files = summary["tile_gds"]
        lines.append(f"Tile GDS      {files['eco']['path']}")
        lines.append(f"              {files['base']['path']}")
        lines.append(f"              {files['result']}")
    lines.append("")
    for reason in summary["reasons"]:
        lines.append(f"Fails: {reason}")
    lines.append(f"Verdict: {summary['verdict']}")
    lines.append(f"Run time: {summary['seconds']:.0f} s with {summary['jobs']} processes")
    (folder / f"{stem}.txt").write_text("\n".join(lines) + "\n")


# Main

def compare(arguments):
    started = time.time()
    names, name_files = kit_layer_names(arguments.platform)

    # Read both tops
    layouts = []
    for path, role in ((arguments.eco, "ECO"), (arguments.base, "base")):
        say(f"reading the {role} GDS {path}")
        layouts.append(read_layout(path, role))
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise Unreadable(f"the database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    tops = (find_top(layouts[0], arguments.top, "ECO"), find_top(layouts[1], arguments.top, "base"))
    if tops[0].name != tops[1].name:
        raise Unreadable(f"the top cells differ ({tops[0].name} and {tops[1].name}); name one with --top")
    tiles = [find_top(layout, arguments.tile_cell, role) for layout, role in zip(layouts, ("ECO", "base"))]
    say(f"read both in {time.time() - started:.0f} s: top {tops[0].name}, "
        f"{tops[0].child_instances()} and {tops[1].child_instances()} instances")

    # Check the tile's own GDS files
    tile_gds = None
    if arguments.tile_gds:
        tile_gds = {}
        for path, role in zip(arguments.tile_gds, ("eco", "base")):
            if not Path(path).is_file():
                raise Unreadable(f"the tile GDS {path} does not exist")
            tile_gds[role] = {"path": path, "md5": file_md5(path), "undated_md5": undated_md5(path)}
        eco_sums, base_sums = tile_gds["eco"], tile_gds["base"]
        tile_gds["equal"] = eco_sums["undated_md5"] == base_sums["undated_md5"]
        if eco_sums["md5"] == base_sums["md5"]:
            tile_gds["result"] = f"identical (md5 {eco_sums['md5']})"
        elif tile_gds["equal"]:
            tile_gds["result"] = f"equal apart from their dates (md5 without dates {eco_sums['undated_md5']})"
        else:
            tile_gds["result"] = "DIFFERENT, also without their dates"
        say(f"tile GDS: {tile_gds['result']}")

    # Hand the layers out, largest first
    keys = set()
    for layout in layouts:
        keys |= {layer_key(layout.get_info(index)) for index in layout.layer_indexes()}
    weights = shape_weights(layouts[0]) + shape_weights(layouts[1])
    keys = sorted(keys, key=lambda key: (-weights[key], sort_key(key)))
    STATE["layouts"] = layouts
    STATE["cells"] = {"top": (tops[0].cell_index(), tops[1].cell_index()),
                      "tile": (tiles[0].cell_index(), tiles[1].cell_index())}
    STATE["text_layers"] = text_layers(layouts[0]) | text_layers(layouts[1])
    tasks = [("top", key) for key in keys] + [("tile", key) for key in keys]
    say(f"comparing {len(keys)} layers of {tops[0].name} and of {tiles[0].name} with {arguments.jobs} processes")

    results = {"top": {}, "tile": {}}
    for result in run_tasks(tasks, arguments.jobs):
        results[result["scope"]][result["layer"]] = result
        if result["differs"] or result["scope"] == "top":
            state = "CHANGED" if result["differs"] else "equal"
            say(f"{result['scope']} {result['layer']} {layer_label(names, result['layer']) or '(no name)'}: {state}, "
                f"{result['eco_shapes']} and {result['base_shapes']} shapes, {result['xor_shapes']} in the XOR, "
                f"{result['eco_texts']} and {result['base_texts']} labels, {result['text_differences']} differ "
                f"({result['seconds']} s)")

    # Judge the layers
    layers = []
    reasons = []
    for key in sorted(keys, key=sort_key):
        row = dict(results["top"][key], name=layer_label(names, key), **{"class": layer_class(names, key)})
        row["changed"] = row.pop("differs")
        del row["scope"], row["seconds"]
        layers.append(row)
        if row["changed"] and row["class"] == "base":
            reasons.append(f"layer {key} ({row['name']}) is below M1 and V1 and differs")
        elif row["changed"] and row["class"] == "unnamed":
            reasons.append(f"layer {key} has no name in the kit's layer files and differs")
    tile_changed = [f"{key} ({layer_label(names, key) or 'no name'})" for key in sorted(keys, key=sort_key)
                    if results["tile"][key]["differs"]]
    if tile_changed:
        reasons.append(f"the tile cell {tiles[0].name} differs on {', '.join(tile_changed)}")
    if tile_gds and not tile_gds["equal"]:
        reasons.append("the tile GDS files differ")

    return {
        "verdict": "FAIL" if reasons else "PASS",
        "reasons": reasons,
        "top": tops[0].name,
        "eco": {"path": arguments.eco, "md5": file_md5(arguments.eco)},
        "base": {"path": arguments.base, "md5": file_md5(arguments.base)},
        "layer_names": name_files,
        "changed_layers": [row["layer"] for row in layers if row["changed"]],
        "layers": layers,
        "tile": {"cell": tiles[0].name, "layers": len(keys), "changed_layers": tile_changed,
                 "rows": [results["tile"][key] for key in sorted(keys, key=sort_key)]},
        "tile_gds": tile_gds,
        "jobs": arguments.jobs,
        "seconds": round(time.time() - started, 1),
    }


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO top's GDS with its base, layer by layer.")
    parser.add_argument("--eco", required=True, help="GDS of the ECO top")
    parser.add_argument("--base", required=True, help="GDS of the release that the ECO starts from")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--tile-cell", default="ags_tile", help="hardened cell that must not change at all")
    parser.add_argument("--tile-gds", nargs=2, metavar=("ECO", "BASE"), help="the tile's own GDS files")
    parser.add_argument("--platform", required=True, help="platform folder holding KLayout/*.lyp and *.lyt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Drop the reports of an earlier run, so that no stale list stays behind a failed one
    stem = f"{arguments.top}.mask_list" if arguments.top else "mask_list"
    for suffix in ("txt", "json", "csv"):
        (arguments.out / f"{stem}.{suffix}").unlink(missing_ok=True)

    try:
        summary = compare(arguments)
    except Unreadable as error:
        say(f"CANNOT COMPARE: {error}")
        return 2
    except Exception:
        # A crash must not read as a verdict, so it takes the same status as a missing input
        traceback.print_exc()
        say("CANNOT COMPARE: the comparison stopped on an error")
        return 2
    write_reports(arguments.out, stem, summary)

    for reason in summary["reasons"]:
        say(f"fails: {reason}")
    changed = ", ".join(f"{row['layer']} ({row['name'] or 'no name'})" for row in summary["layers"] if row["changed"])
    say(f"changed layers: {changed or 'none'}")
    say(f"{summary['verdict']} in {summary['seconds']:.0f} s, report {arguments.out / (stem + '.txt')}")
    return 0 if summary["verdict"] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
