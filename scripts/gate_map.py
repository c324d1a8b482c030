#!/usr/bin/env python3
import argparse
import collections
import math
import statistics

from gating_report import CLOCK_PINS, FLOP, clock_drivers, gate_of, read_instances
from layout_image import Picture, def_components, lef_sizes, placed_size

PARTITION = (214, 222, 235)
MACRO = (175, 175, 175)
CELL = (232, 232, 232)
UNGATED = (110, 110, 110)
BLACK = (0, 0, 0)
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 200, 200),
    (240, 50, 230), (170, 110, 40), (128, 0, 0), (210, 190, 0), (0, 0, 128),
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--distances", help="table of each gate's loads and their distance from it")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def first_names(names):
    names = sorted(names)
    return ", ".join(names[:3]) + (" and %d more" % (len(names) - 3) if len(names) > 3 else "")


def main():
    args = parse_arguments()
    sizes = lef_sizes(args.lef)
    die, components = def_components(args.def_file)
    instances = read_instances(args.netlist, args.top)

    # PLACEMENT
    # DEF escapes the brackets of bus bits, the netlist does not.
    placed = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = placed_size(sizes, master, orient)
        placed[name.replace("\\", "")] = (master, x, y, x + width, y + height)
    if missing:
        raise SystemExit("no LEF size for %s" % ", ".join(sorted(missing)))

    # AGREEMENT OF NETLIST AND DEF
    problems = []
    masters = {name: master for master, name, _ in instances}
    unplaced = [name for name in masters if name not in placed]
    changed = [name for name in masters if name in placed and placed[name][0] != masters[name]]
    extra = [name for name, box in placed.items() if name not in masters and not box[0].startswith(PHYSICAL)]
    if unplaced:
        problems.append("netlist instances not placed in the DEF: %s" % first_names(unplaced))
    if changed:
        problems.append("instances with another master in the DEF: %s" % first_names(changed))
    if extra:
        problems.append("placed instances missing from the netlist: %s" % first_names(extra))
    if problems:
        raise SystemExit("\n".join(problems))

    # LOADS OF EACH GATE
    driver = clock_drivers(instances)
    gates = []
    flops = {}
    blocks = collections.defaultdict(list)
    for master, name, pins in instances:
        if master.startswith("ICG"):
            gates.append(name)
        elif FLOP.match(master):
            flops[name] = gate_of(pins.get("CLK"), driver)
        else:
            for pin in CLOCK_PINS:
                gate = gate_of(pins.get(pin), driver)
                if gate and gate not in blocks[name]:
                    blocks[name].append(gate)
    gates.sort()
    gate_flops = collections.defaultdict(list)
    for name, gate in flops.items():
        if gate:
            gate_flops[gate].append(name)
    gate_blocks = collections.defaultdict(list)
    for name, block_gates in blocks.items():
        for gate in block_gates:
            gate_blocks[gate].append(name)
    idle = [gate for gate in gates if not gate_flops[gate] and not gate_blocks[gate]]
    if idle:
        raise SystemExit("gates that clock no flop and no macro: %s" % first_names(idle))

    # COLOURS
    # Each gate takes the palette colour whose nearest earlier user is farthest
    # away, so that neighbouring banks differ although the palette repeats.
    def centre(name):
        _, x0, y0, x1, y1 = placed[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    colour_of = {}
    users = collections.defaultdict(list)
    for gate in gates:
        x, y = centre(gate)
        best = max(range(len(PALETTE)), key=lambda index: (
            min((math.dist((x, y), other) for other in users[index]), default=math.inf), -index))
        colour_of[gate] = PALETTE[best]
        users[best].append((x, y))

    # FLOORPLAN
    picture = Picture(die, args.scale)
    pixel = 1 / args.scale
    for name, (master, x0, y0, x1, y1) in placed.items():
        if master == "feq_part":
            picture.fill(x0, y0, x1, y1, PARTITION)
        elif master.startswith("fake"):
            picture.fill(x0, y0, x1, y1, MACRO)
        elif name not in flops and not master.startswith(PHYSICAL):
            picture.fill(x0, y0, x1, y1, CELL)

    # Flops are drawn a pixel larger on every side, so that single ones show.
    for name, gate in flops.items():
        _, x0, y0, x1, y1 = placed[name]
        picture.fill(x0 - pixel, y0 - pixel, x1 + pixel, y1 + pixel, colour_of[gate] if gate else UNGATED)

    # Macros framed per gate
    for name, block_gates in blocks.items():
        _, x0, y0, x1, y1 = placed[name]
        for ring, gate in enumerate(block_gates):
            inset = 3 * ring * pixel
            picture.outline(x0 + inset, y0 + inset, x1 - inset, y1 - inset, colour_of[gate], 3)

    for gate in gates:
        x, y = centre(gate)
        picture.fill(x - 5 * pixel, y - 5 * pixel, x + 5 * pixel, y + 5 * pixel, BLACK)
        picture.fill(x - 3 * pixel, y - 3 * pixel, x + 3 * pixel, y + 3 * pixel, colour_of[gate])
    picture.outline(*die, BLACK)

    # TITLE AND LEGEND
    gated = sum(1 for gate in flops.values() if gate)
    title = "%s: %d clock gates, %d of %d flops gated" % (args.title or args.top, len(gates), gated, len(flops))
    entries = [(PALETTE[0], BLACK, "clock gate"), (PALETTE[1], None, "flop behind a gate, in its colour"),
               (UNGATED, None, "flop without gate"), (MACRO, PALETTE[2], "macro, framed in gate colour"),
               (CELL, None, "other cells")]
    if any(box[0] == "feq_part" for box in placed.values()):
        entries.append((PARTITION, None, "partition"))
    size = max(1, round(picture.width / 500))
    line = 11 * size
    places = []
    left, row = 2 * size, 1
    for entry in entries:
        width = 13 * size + 6 * size * len(entry[2])
        if left + width > picture.width:
            left, row = 2 * size, row + 1
        places.append((left, row, entry))
        left += width
    top = picture.add_band((row + 1) * line + 2 * size) + 2 * size
    picture.text(2 * size, top, title.lower(), BLACK, size)
    for left, row, (colour, frame, label) in places:
        y = top + row * line
        picture.box(left, y, left + 7 * size, y + 6 * size, frame or colour)
        picture.box(left + size, y + size, left + 6 * size, y + 5 * size, colour)
        picture.text(left + 10 * size, y, label, BLACK, size)
    picture.write(args.out)

    # DISTANCES
    # From the gate to the centre of its flops and to its farthest flop. For a
    # gate of a macro both columns give the distance to the macro's nearest edge.
    rows = []
    for gate in gates:
        x, y = centre(gate)
        points = [centre(name) for name in gate_flops[gate]]
        if points:
            middle = (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))
            rows.append((gate, len(points), 0, math.dist((x, y), middle), max(math.dist((x, y), p) for p in points)))
        else:
            edges = []
            for name in gate_blocks[gate]:
                _, x0, y0, x1, y1 = placed[name]
                edges.append(math.dist((x, y), (min(max(x, x0), x1), min(max(y, y0), y1))))
            rows.append((gate, 0, len(edges), min(edges), max(edges)))
    if args.distances:
        with open(args.distances, "w") as table:
            table.write("gate\tflops\tmacros\tto_centre_um\tfarthest_um\n")
            for gate, flop_count, block_count, near, far in rows:
                table.write("%s\t%d\t%d\t%.1f\t%.1f\n" % (gate, flop_count, block_count, near, far))
    bank_rows = [row for row in rows if row[1]]
    worst = max(bank_rows, key=lambda row: row[3]) if bank_rows else None
    print("gate map: %d gates, %d of %d flops gated, %d x %d pixels" % (
        len(gates), gated, len(flops), picture.width, len(picture.pixels)))
    if worst:
        print("gate to the centre of its flops: median %.1f um, largest %.1f um (%s)" % (
            statistics.median(row[3] for row in bank_rows), worst[3], worst[0]))


if __name__ == "__main__":
    main()
