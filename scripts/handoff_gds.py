# -----------------------------------------------------------------------------
# handoff_gds.py
# Lane merge and empty macro cells of the top GDS
# -----------------------------------------------------------------------------
"""usage: handoff_gds.py TOP_GDS LANE_GDS

Passes when TOP_GDS has the single top cell wme_top, which places wme_lane
four times and wme_pll once, when its wme_lane cell has the shapes and
instances of the lane cell in LANE_GDS, and when the only empty cells are
wme_pll and the kit's fakeram SRAMs.
"""

import re
import sys

import klayout.db as kdb

TOP = "wme_top"
LANE = "wme_lane"
PLL = "wme_pll"
LANE_COUNT = 4

# The kit has no SRAM layout, and the PLL layout is added after hand-off
EMPTY_ALLOWED = re.compile(rf"{PLL}|fakeram_\w+")


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    """Shapes by layer and instances of the cell itself, in database units"""
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    instances = sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb} "
                       f"{instance.a} {instance.b}" for instance in cell.each_inst())
    return shapes, instances


def compare_lane(top_layout, lane_path):
    lane_layout = read(lane_path)
    source = lane_layout.cell(LANE)
    merged = top_layout.cell(LANE)
    if source is None:
        return [f"{lane_path} has no cell {LANE}"]
    if lane_layout.dbu != top_layout.dbu:
        return [f"database units differ: {top_layout.dbu} and {lane_layout.dbu}"]

    problems = []
    merged_shapes, merged_instances = content(top_layout, merged)
    source_shapes, source_instances = content(lane_layout, source)
    for layer in sorted(set(merged_shapes) | set(source_shapes)):
        here = merged_shapes.get(layer, [])
        there = source_shapes.get(layer, [])
        if len(here) != len(there):
            problems.append(f"{LANE} has {len(here)} shapes on layer {layer[0]}/{layer[1]}, "
                            f"the lane GDS {len(there)}")
        elif here != there:
            problems.append(f"{LANE} differs from the lane GDS on layer {layer[0]}/{layer[1]}")
    if len(merged_instances) != len(source_instances):
        problems.append(f"{LANE} places {len(merged_instances)} cells, the lane GDS {len(source_instances)}")
    elif merged_instances != source_instances:
        problems.append(f"{LANE} places its cells apart from the lane GDS")
    print(f"{LANE}: {sum(map(len, merged_shapes.values()))} shapes on {len(merged_shapes)} layers "
          f"and {len(merged_instances)} cells, compared with {lane_path}")
    return problems


def check(path, lane_path):
    layout = read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [f"top cells are {tops}, not [{TOP}]"]
    top = layout.top_cell()
    problems = []

    # Placements in the top cell
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name, count in ((LANE, LANE_COUNT), (PLL, 1)):
        if placed.get(name, 0) != count:
            problems.append(f"{TOP} places {name} {placed.get(name, 0)} times, not {count}")
    print(f"placed in {TOP}: " + ", ".join(f"{name} {placed.get(name, 0)}" for name in (LANE, PLL)))

    # Empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    print(f"empty cells: {' '.join(empty)}")
    for name in empty:
        if not EMPTY_ALLOWED.fullmatch(name):
            problems.append(f"cell {name} is empty")
    if layout.cell(PLL) is not None and PLL not in empty:
        problems.append(f"{PLL} holds layout, though the cell is left empty for the PLL layout")

    # Merged lane
    if layout.cell(LANE) is not None and LANE not in empty:
        problems += compare_lane(layout, lane_path)
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    problems = check(sys.argv[1], sys.argv[2])
    for problem in problems:
        print(f"handoff_gds: {problem}")
    print(f"handoff_gds: {'FAIL' if problems else 'PASS'} {sys.argv[1]}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
