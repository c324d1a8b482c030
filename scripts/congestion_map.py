#!/usr/bin/env python3
"""Congestion map of a level at global route, from the router's guides.

Reads the guides that the layout tool writes from a database saved after
global routing (write_guides) and the DEF of the same stage. Each guide box
on a layer covers whole gcells; a net counts once in every gcell that its
guides cover on a layer. Usage of a gcell on a layer is that count over the
layer's tracks across one gcell (gcell size over the track pitch). Boxes of
a single gcell (pin access, via landings) are left out, so the map shows the
wire runs. This is an estimate of what the router used, not its own capacity
model: blockages and straps are not taken out of the tracks.

Draws one panel per layer asked for (the worst of them on top), with the
macros' outlines, and writes a table of the fullest gcells.
"""
import argparse
import collections
import re
import sys

from layout_image import Picture

# Track pitch (um) of the kit's routing layers
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    die = tuple(int(v) for v in die.groups())
    return units, die


def read_macros(path, lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / units, int(y) / units
            boxes.append((name, x, y, x + width, y + height))
    return boxes


def read_guides(path, layers):
    """Per layer, a Counter of gcell -> nets, and the gcell size in dbu."""
    usage = {layer: collections.Counter() for layer in layers}
    step = None
    net, boxes, nets = None, [], 0
    with open(path) as guides:
        for line in guides:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                boxes = []
            elif line == ")":
                covered = {layer: set() for layer in layers}
                for x0, y0, x1, y1, layer in boxes:
                    # a box of one gcell is a pin's access or a via's landing, not a wire run
                    if layer not in covered or (x1 - x0 <= step and y1 - y0 <= step):
                        continue
                    for gx in range(x0 // step, (x1 - 1) // step + 1):
                        for gy in range(y0 // step, (y1 - 1) // step + 1):
                            covered[layer].add((gx, gy))
                for layer, cells in covered.items():
                    usage[layer].update(cells)
                nets += 1
            elif " " in line:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"congestion_map: unparsed guide line: {line}")
                x0, y0, x1, y1 = (int(v) for v in fields[:4])
                size = min(x1 - x0, y1 - y0)
                step = size if step is None else min(step, size)
                boxes.append((x0, y0, x1, y1, fields[4]))
            else:
                net = line
    if not nets or step is None:
        sys.exit(f"congestion_map: no guides in {path}")
    return usage, step, nets


def colour(value):
    """Blue (empty) through green and yellow to red (full) and magenta (over)."""
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (230, 210, 40)),
             (1.0, (230, 40, 30)), (1.3, (230, 40, 230))]
    value = max(0.0, min(value, stops[-1][0]))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6")
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    parser.add_argument("--out", required=True, help="picture (PNG)")
    parser.add_argument("--table", required=True, help="table of the fullest gcells")
    args = parser.parse_args()

    layers = args.layers.split(",")
    for layer in layers:
        if layer not in PITCH:
            sys.exit(f"congestion_map: no track pitch for {layer}")
    units, die = read_def(args.def_file)
    macros = read_macros(args.def_file, args.lef)
    usage, step, nets = read_guides(args.guides, layers)
    gcell = step / units
    tracks = {layer: gcell / PITCH[layer] for layer in layers}

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    panels = ["worst"] + layers
    gap = 8.0
    count_x = int(round(width / gcell))
    count_y = int(round(height / gcell))
    worst = collections.defaultdict(float)
    for layer in layers:
        for cell, count in usage[layer].items():
            worst[cell] = max(worst[cell], count / tracks[layer])

    # Panels stand one above the other, the worst layer at the top.
    picture = Picture((0.0, 0.0, width, len(panels) * (height + gap)), args.scale)
    summary = []
    for index, panel in enumerate(panels):
        base = (len(panels) - 1 - index) * (height + gap)
        values = worst if panel == "worst" else {c: n / tracks[panel] for c, n in usage[panel].items()}
        for gx in range(count_x):
            for gy in range(count_y):
                picture.fill(gx * gcell, base + gy * gcell, (gx + 1) * gcell, base + (gy + 1) * gcell,
                             colour(values.get((gx, gy), 0.0)))
        for name, mx0, my0, mx1, my1 in macros:
            picture.outline(mx0, base + my0, mx1, base + my1, (255, 255, 255))
        full = sum(1 for v in values.values() if v >= 0.9)
        over = sum(1 for v in values.values() if v > 1.0)
        summary.append((panel, full, over, max(values.values()) if values else 0.0))
    band = picture.add_band(12 * (len(panels) + 2))
    line = band + 2
    picture.text(2, line, f"{args.title.lower()}: wire runs per gcell over tracks, global route ({nets} nets)", (0, 0, 0))
    for panel, full, over, peak in summary:
        line += 12
        picture.text(2, line, f"{panel.lower()}: {full} gcells at 90% or more, {over} over, fullest "
                     f"{100 * peak:.0f}% (panels from the top)", (0, 0, 0))
    line += 12
    picture.text(2, line, "blue empty, green 60%, yellow 80%, red 100%, magenta over", (0, 0, 0))
    picture.write(args.out)

    ranked = sorted(((v, c, layer) for layer in layers
                     for c, v in ((c, n / tracks[layer]) for c, n in usage[layer].items())), reverse=True)
    with open(args.table, "w") as table:
        table.write(f"# {args.title}: usage of gcells at global route, from {args.guides}\n")
        table.write("# generated by scripts/congestion_map.py\n")
        for panel, full, over, peak in summary:
            table.write(f"{panel:6s} gcells at 90% or more {full:6d}  over 100% {over:6d}  fullest {100 * peak:6.1f}%\n")
        table.write("\n# the 20 fullest gcells\n")
        for value, (gx, gy), layer in ranked[:20]:
            table.write(f"{layer}  x {gx * gcell:8.2f} .. {(gx + 1) * gcell:8.2f}  y {gy * gcell:7.2f} .. "
                        f"{(gy + 1) * gcell:7.2f}  {100 * value:6.1f}%\n")
    print(open(args.table).read())


if __name__ == "__main__":
    main()
