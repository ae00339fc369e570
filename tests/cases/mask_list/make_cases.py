#!/usr/bin/env python3
# Mask list cases
import argparse
from pathlib import Path

import klayout.db as db

DBU = 0.00025
ROW = 1080
SITE = 216

# ASAP7 layers
WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
GCUT = (10, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
M4 = (40, 0)
M4_PIN = (40, 251)
M4_LABEL = (40, 2)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
UNNAMED = (199, 0)


def say(message):
    print(f"mask-list cases: {message}", flush=True)


def add_box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def add_label(layout, cell, layer, text, x, y):
    cell.shapes(layout.layer(*layer)).insert(db.Text(text, db.Trans(x, y)))


def standard_cell(layout, name, gates):
    width = SITE * (gates + 2)
    cell = layout.create_cell(name)
    add_box(layout, cell, BOUNDARY, 0, 0, width, ROW)
    add_box(layout, cell, NSELECT, 0, 0, width, ROW // 2)
    add_box(layout, cell, PSELECT, 0, ROW // 2, width, ROW)
    add_box(layout, cell, WELL, 0, ROW // 2, width, ROW)
    for fin in range(4):
        add_box(layout, cell, FIN, 0, 108 + fin * 216, width, 116 + fin * 216)
    add_box(layout, cell, ACTIVE, SITE // 2, 90, width - SITE // 2, 450)
    add_box(layout, cell, ACTIVE, SITE // 2, 630, width - SITE // 2, 990)
    for gate in range(gates):
        center = SITE * (gate + 1) + SITE // 2
        add_box(layout, cell, GATE, center - 32, 0, center + 32, ROW)
        add_box(layout, cell, LIG, center - 36, 500, center + 36, 580)
    add_box(layout, cell, GCUT, 0, -40, width, 40)
    add_box(layout, cell, LISD, SITE - 24, 90, SITE + 24, 990)
    add_box(layout, cell, V0, SITE - 24, 520, SITE + 24, 560)
    add_box(layout, cell, M1, 0, -36, width, 36)
    add_box(layout, cell, M1, 0, ROW - 36, width, ROW + 36)
    add_box(layout, cell, M1, SITE - 36, 200, SITE + 36, 880)
    return cell


def via_cell(layout):
    cell = layout.create_cell("VIA_VIA12_case")
    add_box(layout, cell, M1, -36, -54, 36, 54)
    add_box(layout, cell, V1, -36, -36, 36, 36)
    add_box(layout, cell, M2, -54, -36, 54, 36)
    return cell


def macro_cell(layout):
    cell = layout.create_cell("sram_case")
    add_box(layout, cell, BOUNDARY, 0, 0, 8000, 4000)
    add_box(layout, cell, ACTIVE, 400, 400, 7600, 1600)
    add_box(layout, cell, M1, 400, 2000, 7600, 2200)
    add_box(layout, cell, M2, 400, 2400, 7600, 2600)
    add_box(layout, cell, M3, 400, 2800, 7600, 3000)
    add_box(layout, cell, M4, 400, 3200, 7600, 3400)
    add_box(layout, cell, M4_PIN, 0, 3600, 200, 3700)
    add_label(layout, cell, M4_LABEL, "sram_data", 100, 3650)
    return cell


def build():
    layout = db.Layout()
    layout.dbu = DBU
    inverter = standard_cell(layout, "INVx1_case", 1)
    nand = standard_cell(layout, "NAND2x1_case", 2)
    via = via_cell(layout)
    macro = macro_cell(layout)

    # Tile: a row of cells with its own wires and a pin
    tile = layout.create_cell("ags_tile")
    add_box(layout, tile, BOUNDARY, 0, 0, 12000, 3240)
    for slot in range(6):
        leaf = inverter if slot % 2 == 0 else nand
        tile.insert(db.CellInstArray(leaf.cell_index(), db.Trans(1000 + slot * 1728, 1080)))
    for slot in range(3):
        x = 1000 + SITE + slot * 3456
        tile.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 1080 + 540)))
        add_box(layout, tile, M2, x - 54, 1584, x + 3456, 1656)
    add_box(layout, tile, M4_PIN, 0, 2800, 200, 2900)
    add_label(layout, tile, M4_LABEL, "tile_in", 100, 2850)

    # Top: two tiles, a macro, a row of cells, wires and a pin
    top = layout.create_cell("case_top")
    add_box(layout, top, DIEAREA, 0, 0, 40000, 16000)
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(2000, 8000)))
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Trans.M0, 16000, 14480)))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(30000, 8000)))
    for slot in range(8):
        leaf = nand if slot % 3 == 0 else inverter
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(2000 + slot * 2000, 2160)))
    for slot in range(4):
        x = 2000 + SITE + slot * 4000
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 2160 + 540)))
        add_box(layout, top, M2, x - 54, 2664, x + 4000, 2736)
        add_box(layout, top, V2, x + 3900, 2664, x + 3972, 2736)
        add_box(layout, top, M3, x + 3900, 2664, x + 3972, 7000)
    add_box(layout, top, M4_PIN, 0, 5000, 200, 5100)
    add_label(layout, top, M4_LABEL, "data_in", 100, 5050)

    # A cell that holds nothing but a label
    marker = layout.create_cell("marker_case")
    add_label(layout, marker, M4_LABEL, "marker", 0, 0)
    top.insert(db.CellInstArray(marker.cell_index(), db.Trans(24000, 1000)))
    return layout


# Copies, each with one change

def shapes_of(layout, cell_name, layer):
    return layout.cell(cell_name).shapes(layout.layer(*layer))


def move_instance(layout):
    top = layout.cell("case_top")
    row = sorted((instance for instance in top.each_inst() if instance.cell.name == "INVx1_case"),
                 key=lambda instance: instance.trans.disp.x)
    row[2].transform(db.Trans(SITE, 0))


def change_box(layout, cell_name, layer, grow):
    shapes = shapes_of(layout, cell_name, layer)
    shape = next(iter(shapes.each()))
    shape.box = shape.box.enlarged(grow, 0)


def change_poly(layout):
    change_box(layout, "NAND2x1_case", GATE, 4)


def change_active(layout):
    change_box(layout, "sram_case", ACTIVE, 40)


def add_v0(layout):
    add_box(layout, layout.cell("case_top"), V0, 20000, 2700, 20040, 2740)


def change_tile_metal(layout):
    add_box(layout, layout.cell("ags_tile"), M2, 1000, 2400, 9000, 2472)


def metal_eco(layout):
    top = layout.cell("case_top")
    shapes = shapes_of(layout, "case_top", M2)
    # Lengthen the last wire, since the others would run into their neighbours and keep the mask
    wire = max(shapes.each(), key=lambda shape: shape.box.left)
    wire.box = db.Box(wire.box.left, wire.box.bottom, wire.box.right + 1800, wire.box.top)
    add_box(layout, top, V1, wire.box.right - 72, 2664, wire.box.right, 2736)


def move_label(layout):
    shapes = shapes_of(layout, "case_top", M4_LABEL)
    label = next(iter(shapes.each(db.Shapes.STexts)))
    label.text = db.Text("data_in", db.Trans(100, 5080))


def rename_label(layout):
    shapes = shapes_of(layout, "case_top", M4_LABEL)
    label = next(iter(shapes.each(db.Shapes.STexts)))
    label.text = db.Text("data_out", label.text.trans)


def move_marker(layout):
    top = layout.cell("case_top")
    marker = next(instance for instance in top.each_inst() if instance.cell.name == "marker_case")
    marker.transform(db.Trans(0, 400))


def duplicate(layout):
    top = layout.cell("case_top")
    wire = next(iter(shapes_of(layout, "case_top", M2).each()))
    add_box(layout, top, M2, wire.box.left, wire.box.bottom, wire.box.right, wire.box.top)
    marker = next(instance for instance in top.each_inst() if instance.cell.name == "marker_case")
    top.insert(db.CellInstArray(marker.cell_index, marker.trans))


def add_unnamed(layout):
    add_box(layout, layout.cell("case_top"), UNNAMED, 20000, 1000, 21000, 1100)


COPIES = {
    "equal": None,
    "moved_instance": move_instance,
    "poly": change_poly,
    "active": change_active,
    "v0": add_v0,
    "tile_metal": change_tile_metal,
    "metal_eco": metal_eco,
    "label": move_label,
    "label_renamed": rename_label,
    "marker_moved": move_marker,
    "duplicates": duplicate,
    "unnamed_layer": add_unnamed,
}


def write(layout, path, dated=True, cell=None):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = dated
    if cell:
        options.select_cell(layout.cell(cell).cell_index())
    layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Write the base with dates and every copy without, so that equal files still differ in bytes
    # The files are written on every run and never committed.
    base = build()
    write(base, arguments.out / "base.gds")
    write(base, arguments.out / "tile_base.gds", cell="ags_tile")
    write(base, arguments.out / "tile_same.gds", dated=False, cell="ags_tile")
    for name, edit in COPIES.items():
        layout = build()
        if edit:
            edit(layout)
        write(layout, arguments.out / f"{name}.gds", dated=False)
        if name == "tile_metal":
            write(layout, arguments.out / "tile_changed.gds", dated=False, cell="ags_tile")

    # Inputs that cannot be read
    data = (arguments.out / "base.gds").read_bytes()
    (arguments.out / "truncated.gds").write_bytes(data[:len(data) // 2])
    tile = (arguments.out / "tile_base.gds").read_bytes()
    (arguments.out / "tile_truncated.gds").write_bytes(tile[:len(tile) // 2])
    (arguments.out / "garbage.gds").write_text("not a layout\n")
    say(f"wrote {len(COPIES)} copies of the base and 3 unreadable files to {arguments.out}")


if __name__ == "__main__":
    main()
