#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_corridor.py
# M6 corridor in the lane abstract for top routing
# -----------------------------------------------------------------------------
"""Open M6 over the lane's channel-side strip in its abstract.

usage: lane_corridor.py LEF DEF TECH_LEF HEIGHT_UM

The abstract covers M6 over the whole lane. This replaces that rectangle with
one that starts HEIGHT_UM above the pin edge, and adds the lane's own M6
wires and via pads inside the strip as obstructions of their exact size, so
that the top routes west-east over the strip between them.

The global router halves a layer's capacity over a macro obstruction on the
layer below, which left the top's router 3 of 9 M6 tracks per cell over the
strip. The M5 obstruction is therefore cut back to the pin row and to the
part above the strip, and the top closes M5 over the strip with an
obstruction of its own (flow/wme_top/global_route.tcl).
"""

import re
import sys

LAYER = "M6"
BELOW = "M5"
PIN_ROW_UM = 1.0


def fail(message):
    sys.exit(f"lane_corridor: {message}")


# Via pads on M6, from the technology LEF and the DEF's own vias
def read_tech_vias(path):
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = {"layers": [], "pads": []}
        elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
            if re.fullmatch(r"M\d+", layer):
                vias[name]["layers"].append(layer)
        elif name and words[0] == "RECT" and layer == LAYER:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            vias[name]["pads"].append((x1, y1, x2, y2))
    return vias


def section(text, title):
    match = re.search(rf"^{title} \d+ ;(.*?)^END {title}", text, re.S | re.M)
    if not match:
        fail(f"no {title} section in the DEF")
    return match.group(1)


def read_def_vias(text, vias):
    if not re.search(r"^VIAS \d+ ;", text, re.M):
        return
    for body in section(text, "VIAS").split(";"):
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        # Generated vias serve the power grid, whose M6 shapes are pins
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        vias[words[1]] = {"layers": list(layers.groups()) if layers else [], "pads": None}


def read_widths(text, tech_width):
    widths = {}
    if not re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        return widths
    for body in section(text, "NONDEFAULTRULES").split(";"):
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        match = re.search(rf"\+ LAYER {LAYER} WIDTH (\d+)", body)
        widths[words[1]] = int(match.group(1)) if match else tech_width
    return widths


def read_layer_width(path):
    match = re.search(rf"^LAYER {LAYER}\b.*?^\s*WIDTH ([\d.]+) ;", open(path).read(), re.S | re.M)
    if not match:
        fail(f"no {LAYER} width in the technology LEF")
    return float(match.group(1))


# M6 shapes of the routed signal nets, in database units
def net_shapes(nets_text, vias, units, default_width, widths):
    shapes = []
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|[^\s()]+")
    for statement in nets_text.split(";"):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        width = widths.get(rule.group(1), default_width) if rule else default_width
        for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            path = re.sub(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", " ", path.split("+")[0])
            items = token.finditer(path)
            first = next(items, None)
            if first is None:
                fail(f"empty routing path: {path.strip()[:80]}")
            layer = first.group(0)
            point = None
            path_width = width
            for item in items:
                text = item.group(0)
                if item.group(1) is not None:
                    x = point[0] if item.group(1) == "*" else int(item.group(1))
                    y = point[1] if item.group(2) == "*" else int(item.group(2))
                    if point is not None and layer == LAYER:
                        x1, x2 = sorted((point[0], x))
                        y1, y2 = sorted((point[1], y))
                        half = path_width // 2
                        shapes.append((x1 - half, y1 - half, x2 + half, y2 + half))
                    point = (x, y)
                elif text == "TAPER":
                    path_width = default_width
                elif text in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                    fail(f"routing keyword {text} not handled: {path.strip()[:80]}")
                elif text in vias:
                    via = vias[text]
                    if LAYER in via["layers"]:
                        if via["pads"] is None:
                            fail(f"signal via {text} has no pad geometry")
                        for x1, y1, x2, y2 in via["pads"]:
                            shapes.append((point[0] + round(x1 * units), point[1] + round(y1 * units),
                                           point[0] + round(x2 * units), point[1] + round(y2 * units)))
                    if layer in via["layers"]:
                        layer = [name for name in via["layers"] if name != layer][-1]
                elif re.fullmatch(r"[NSEWF][NSEW]?", text):
                    pass
                else:
                    fail(f"unparsed routing item {text!r}: {path.strip()[:80]}")
        # Patches: ( x y ) RECT ( dx1 dy1 dx2 dy2 )
        for match in re.finditer(r"\bNEW (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement):
            if match.group(1) != LAYER:
                continue
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
            shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


def main():
    if len(sys.argv) != 5:
        fail("usage: lane_corridor.py LEF DEF TECH_LEF HEIGHT_UM")
    lef_path, def_path, tech_path, height_text = sys.argv[1:]
    height = float(height_text)

    design = open(def_path).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    if not units_match:
        fail("no units in the DEF")
    units = int(units_match.group(1))

    vias = read_tech_vias(tech_path)
    read_def_vias(design, vias)
    default_width = round(read_layer_width(tech_path) * units)
    widths = read_widths(design, default_width)
    shapes = net_shapes(section(design, "NETS"), vias, units, default_width, widths)

    corridor = round(height * units)
    inside = sorted({shape for shape in shapes if shape[1] < corridor})

    # The pins must lie on the corridor's edge
    lef = open(lef_path).read()
    pin_y = {float(value) for value in re.findall(
        r"PIN (?!VDD|VSS)\S+.*?LAYER \S+ ;\s*RECT\s+\S+\s+(\S+)", lef, re.S)}
    if pin_y != {0.0}:
        fail(f"signal pins do not all start at y = 0: {sorted(pin_y)[:5]}")

    obs = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.S | re.M)
    if not obs:
        fail("no OBS section in the LEF")
    block = re.search(rf"(    LAYER {LAYER} ;\n)((?:\s+RECT[^;]*;\n)+)", obs.group(1))
    if not block:
        fail(f"no {LAYER} obstruction in the LEF")
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block.group(2))
    if len(rects) != 1 or float(rects[0][1]) != 0.0:
        fail(f"expected one {LAYER} obstruction from y = 0, found {rects}")
    x1, _, x2, y2 = (float(value) for value in rects[0])

    lines = [f"     RECT  {x1:.3f} {height:.3f} {x2:.3f} {y2:.3f} ;\n"]
    for sx1, sy1, sx2, sy2 in inside:
        lines.append(f"     RECT  {sx1 / units:.3f} {sy1 / units:.3f} {sx2 / units:.3f} {sy2 / units:.3f} ;\n")
    new_obs = obs.group(1).replace(block.group(0), block.group(1) + "".join(lines))

    below = re.search(rf"(    LAYER {BELOW} ;\n)((?:\s+RECT[^;]*;\n)+)", new_obs)
    if not below:
        fail(f"no {BELOW} obstruction in the LEF")
    below_rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", below.group(2))
    if len(below_rects) != 1 or [float(value) for value in below_rects[0]] != [x1, 0.0, x2, y2]:
        fail(f"expected one {BELOW} obstruction over the whole lane, found {below_rects}")
    below_lines = [f"     RECT  {x1:.3f} 0.000 {x2:.3f} {PIN_ROW_UM:.3f} ;\n",
                   f"     RECT  {x1:.3f} {height:.3f} {x2:.3f} {y2:.3f} ;\n"]
    new_obs = new_obs.replace(below.group(0), below.group(1) + "".join(below_lines))
    lef = lef.replace(obs.group(0), "  OBS\n" + new_obs + "  END\n")
    open(lef_path, "w").write(lef)
    print(f"lane_corridor: {LAYER} open from y = 0 to {height:.3f} um except "
          f"{len(inside)} lane shapes ({len(shapes)} {LAYER} shapes in all), "
          f"{BELOW} open from {PIN_ROW_UM:.3f} to {height:.3f} um")


if __name__ == "__main__":
    main()
