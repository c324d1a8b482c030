import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
LOADS = {"x1.00": 1.0, "x1.25": 1.25}
RAILS = ("VDD", "VSS")
PIXELS_PER_UM = {"feq_part": 4, "feq_top": 2}

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="folder with LEVEL/x1.00 and LEVEL/x1.25, each with VDD and VSS voltage files")
parser.add_argument("--items", required=True)
parser.add_argument("--power", required=True, help="where the power came from, for the report")
parser.add_argument("--estimate", action="store_true", help="the power is an estimate, not the workload's")
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--part-share-pct", type=float, default=0.6)
parser.add_argument("--top-share-pct", type=float, default=1.8)
parser.add_argument("--blocks", default="u_part0,u_part1,u_part2,u_part3")
parser.add_argument("--top-def", help="the top's DEF, which places the partitions, for the maps of both levels")
parser.add_argument("--part-def", help="the partition's DEF, for its outline")
parser.add_argument("--load", default="peak", help="the window whose power the tables hold, for the report")
arguments = parser.parse_args()
LABELS = {"x1.00": f"at {arguments.load}", "x1.25": f"at 1.25 x {arguments.load}"}
root = Path(arguments.root)
blocks = arguments.blocks.split(",")
supply = arguments.supply


def read_voltages(path):
    """Instance names, x and y in um, and drop in volts, from one voltage file."""
    if not path.exists():
        sys.exit(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        sys.exit(f"{path}: unexpected header")
    names, points, drops = [], [], []
    rail = path.name.split(".")[0]
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            sys.exit(f"{path} line {number}: cannot read {line}")
        if fields[1] != rail:
            sys.exit(f"{path} line {number}: terminal {fields[1]} is not {rail}")
        names.append(fields[0])
        points.append((x, y))
        drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        sys.exit(f"{path} lists no instance")
    return names, numpy.array(points), numpy.array(drops)


# MAPS
# Each pixel shows the worst drop of the instance pins in it, from blue (none)
# to red (the level's share at 1.25 times peak) and over. Pixels without a pin
# (SRAMs, partitions) stay grey; each such macro's own pin is a square.
RAMP = numpy.array([[0, 0, 160], [0, 110, 255], [0, 210, 210], [60, 200, 0], [250, 220, 0], [240, 0, 0]], float)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, names, points, drops, scale, density, macros):
    extent = points.max(axis=0) + 1.0
    width, height = (numpy.ceil(extent * density)).astype(int)
    worst = numpy.full((height, width), -1.0)
    columns = numpy.clip((points[:, 0] * density).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (points[:, 1] * density).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops)
    # Pins stand at cell centres, so the rows between them are closed by
    # taking the worst neighbour, a few pixels at most.
    for _ in range(3):
        padded = numpy.pad(worst, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = numpy.where(worst < 0, neighbours, worst)
    image = numpy.full((height, width + 30, 3), 255, numpy.uint8)
    image[:, :width] = 90
    filled = worst >= 0
    image[:, :width][filled] = colours(worst[filled] / scale)
    for index, name in enumerate(names):
        if name in macros:
            row, column = rows[index], columns[index]
            image[max(row - 3, 0):row + 4, max(column - 3, 0):min(column + 4, width)] = colours(numpy.array([drops[index] / scale]))[0]
    bar = colours(numpy.linspace(1.0, 0.0, height))
    image[:, width + 10:width + 30] = bar[:, None, :]
    write_png(path, image)


# DROPS
items = []


def item(verdict, text):
    items.append(f"{verdict} {text}")


def percent(volts):
    return 100.0 * volts / supply


maps = root / "maps"
maps.mkdir(exist_ok=True)
if arguments.estimate:
    item("FAIL", f"power: {arguments.power}; the limit holds for the workload's power, which is not measured yet")
else:
    item("NOTE", f"power: {arguments.power}")
for level in ("feq_part", "feq_top"):
    for load in LOADS:
        folder = root / level / load
        summaries = [folder / name for name in ("power.rpt", "grid_ir.rpt") if (folder / name).exists()]
        if not summaries:
            sys.exit(f"missing input {folder}/power.rpt or grid_ir.rpt")
        item("NOTE", f"load {level} {LABELS[load]}: {summaries[0].read_text().splitlines()[0]}")
worst = {}
for level, share in (("feq_part", arguments.part_share_pct), ("feq_top", arguments.top_share_pct)):
    scale = supply * share * LOADS["x1.25"] / 100.0
    for load, factor in LOADS.items():
        for rail in RAILS:
            names, points, drops = read_voltages(root / level / load / f"{rail}.voltage.csv")
            is_block = numpy.array([name in blocks for name in names])
            macros = {name for name in names if name in blocks or name.endswith(".u_ram")}
            if level == "feq_top":
                if is_block.sum() != len(blocks):
                    sys.exit(f"{level} {load} {rail}: found {is_block.sum()} of the partitions {', '.join(blocks)}")
                pins = numpy.where(is_block)[0]
                at_pins = pins[numpy.argmax(drops[pins])]
                worst[level, load, rail, "pins"] = (drops[at_pins], names[at_pins])
                cells = numpy.where(~is_block)[0]
            else:
                cells = numpy.arange(len(names))
            at_cell = cells[numpy.argmax(drops[cells])]
            worst[level, load, rail, "cells"] = (drops[at_cell], names[at_cell])
            picture = maps / f"{level}_{rail}_{load}.png"
            draw_map(picture, names, points, drops, scale, PIXELS_PER_UM[level], macros)
            text = (f"drop {level} {rail} {LABELS[load]}: worst {1e3 * drops[at_cell]:.2f} mV, "
                    f"{percent(drops[at_cell]):.3f} % at {names[at_cell]} ({points[at_cell][0]:.1f}, {points[at_cell][1]:.1f})")
            if level == "feq_top":
                text += (f", at the partition pins {1e3 * drops[at_pins]:.2f} mV, {percent(drops[at_pins]):.3f} % "
                         f"({names[at_pins]})")
            text += f"; share {share * factor:g} %; map {picture} from 0 to {1e3 * scale:.2f} mV"
            item("NOTE", text)

# BOTH LEVELS
# Each partition copy shows its own drop plus the top's drop at its pins, in
# the place and orientation that the top's DEF gives it; the top's cells show
# the top's drop. Red is the whole limit at 1.25 times peak.
def read_def_header(path, blocks_master=None):
    """Units, die size in um and, with a master name, {instance: (x, y, orientation)} in um."""
    units, die, placed = None, None, {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = (float(fields[6]) - float(fields[2]), float(fields[7]) - float(fields[3]))
            elif blocks_master and len(fields) >= 10 and fields[0] == "-" and fields[2] == blocks_master:
                placed[fields[1]] = (float(fields[6]), float(fields[7]), fields[9])
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, (die[0] / units, die[1] / units), {name: (x / units, y / units, turn) for name, (x, y, turn) in placed.items()}


def place(points, origin, size, orientation):
    x, y = points[:, 0], points[:, 1]
    width, height = size
    turned = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orientation not in turned:
        sys.exit(f"partition orientation {orientation} is not drawn")
    return numpy.column_stack(turned[orientation]) + numpy.array(origin)


if bool(arguments.top_def) != bool(arguments.part_def):
    sys.exit("--top-def and --part-def go together")
if arguments.top_def:
    _, part_size, _ = read_def_header(arguments.part_def)
    _, _, copies = read_def_header(arguments.top_def, "feq_part")
    if sorted(copies) != sorted(blocks):
        sys.exit(f"{arguments.top_def} places {', '.join(sorted(copies)) or 'no partition'}, not {', '.join(blocks)}")
    scale = supply * arguments.limit_pct / 100.0
    for load in LOADS:
        for rail in RAILS:
            top_names, top_points, top_drops = read_voltages(root / "feq_top" / load / f"{rail}.voltage.csv")
            part_names, part_points, part_drops = read_voltages(root / "feq_part" / load / f"{rail}.voltage.csv")
            at_pins = dict(zip(top_names, top_drops))
            names = [name for name in top_names if name not in blocks]
            own = numpy.array([name not in blocks for name in top_names])
            points, drops = [top_points[own]], [top_drops[own]]
            for block in blocks:
                x, y, orientation = copies[block]
                names += [f"{block}/{name}" for name in part_names]
                points.append(place(part_points, (x, y), part_size, orientation))
                drops.append(part_drops + at_pins[block])
            points, drops = numpy.concatenate(points), numpy.concatenate(drops)
            macros = {name for name in names if name.endswith(".u_ram")}
            picture = maps / f"both_{rail}_{load}.png"
            draw_map(picture, names, points, drops, scale, PIXELS_PER_UM["feq_top"], macros)
            at = int(numpy.argmax(drops))
            item("NOTE", f"drop both levels {rail} {LABELS[load]}: worst {1e3 * drops[at]:.2f} mV, "
                         f"{percent(drops[at]):.3f} % at {names[at]} ({points[at][0]:.1f}, {points[at][1]:.1f}); "
                         f"map {picture} from 0 to {1e3 * scale:.2f} mV")

# LIMIT
# The drops of both levels add: a partition's worst cell sees its own drop on
# top of the top's drop at its supply pins. The top's own cells see the top's
# drop alone.
for load, factor in LOADS.items():
    for rail in RAILS:
        inside, inside_name = worst["feq_part", load, rail, "cells"]
        pins, pins_name = worst["feq_top", load, rail, "pins"]
        cells, cells_name = worst["feq_top", load, rail, "cells"]
        total = inside + pins
        judged = factor == LOADS["x1.25"]
        for kind, drop, detail in (
                ("partition cells", total, f"{percent(inside):.3f} % inside the partition at {inside_name} + {percent(pins):.3f} % at {pins_name}'s pins"),
                ("top cells", cells, f"at {cells_name}")):
            limit = arguments.limit_pct * factor / LOADS["x1.25"]
            verdict = ("PASS" if percent(drop) <= limit else "FAIL") if judged else "NOTE"
            item(verdict, f"ir {rail} {kind} {LABELS[load]}: {1e3 * drop:.2f} mV, {percent(drop):.3f} % ({detail}); "
                          f"limit {limit:g} %{'' if judged else f' at {arguments.load}, by scaling'}")

Path(arguments.items).write_text("\n".join(items) + "\n")
