# -----------------------------------------------------------------------------
# layout_picture.py
# Small PNG of a placed database
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
import tempfile

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]
MACRO_COLOR = 0xb0b0b0
OTHER_COLOR = 0x505050


def unit_of(name):
    first = name.split(".")[0].split("/")[0]
    return first if first.startswith("u_") else ""


def dump(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isEndCap():
            continue
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else unit_of(inst.getName())
        cells.append([box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind,
                      master.getName() if master.isBlock() else ""])
    with open(output, "w") as handle:
        json.dump({"scale": scale,
                   "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
                   "cells": cells}, handle)


def draw(database, picture, width):
    import klayout.db as kdb
    import klayout.lay as lay

    # OpenROAD reads the database by running this file again with --dump,
    # since its own Python has no klayout module
    folder = tempfile.mkdtemp()
    boxes = os.path.join(folder, "cells.json")
    subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__,
                    "--dump", database, boxes], check=True,
                   stdout=subprocess.DEVNULL)
    with open(boxes) as handle:
        data = json.load(handle)

    # Units by cell count, the largest first, so that colours stay stable
    counts = {}
    for cell in data["cells"]:
        if cell[4] not in ("macro", ""):
            counts[cell[4]] = counts.get(cell[4], 0) + 1
    units = sorted(counts, key=lambda unit: -counts[unit])[:len(PALETTE)]

    layout = kdb.Layout()
    layout.dbu = 1.0 / data["scale"]
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    other_layer = layout.layer(3, 0)
    unit_layers = {unit: layout.layer(10 + index, 0) for index, unit in enumerate(units)}

    top.shapes(die_layer).insert(kdb.Box(*data["die"]))
    for x1, y1, x2, y2, kind, _ in data["cells"]:
        if kind == "macro":
            layer = macro_layer
        else:
            layer = unit_layers.get(kind, other_layer)
        top.shapes(layer).insert(kdb.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    shapes = os.path.join(folder, "cells.oas")
    layout.write(shapes)
    index = view.load_layout(shapes, True)
    colors = {(1, 0): (0x000000, False), (2, 0): (MACRO_COLOR, True), (3, 0): (OTHER_COLOR, True)}
    for position, unit in enumerate(units):
        colors[(10 + position, 0)] = (PALETTE[position], True)
    view.clear_layers()
    for (number, datatype), (color, filled) in colors.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    die = data["die"]
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(picture, width, height)
    shutil.rmtree(folder)
    print("units:", ", ".join(units))


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900)
