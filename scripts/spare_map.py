#!/usr/bin/env python3
"""Draw a top's spare cells over its floorplan, the used ones marked, as a PNG."""
import argparse
import re
import struct
import zlib

WHITE = (255, 255, 255)
PARTITION = (214, 222, 235)
MACRO = (150, 150, 150)
CELL = (205, 205, 205)
SPARE = (40, 90, 220)
USED = (220, 30, 30)
EDGE = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    components = []
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in box.groups()]
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        raise SystemExit("no COMPONENTS section in %s" % path)
    for statement in text[start.end():end].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", required=True, help="report whose lines begin with the used spares' names")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components = def_components(args.def_file)
    used = set()
    for line in open(args.used):
        words = line.split()
        if words and words[0].startswith(args.prefix):
            used.add(words[0])
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [bytearray(WHITE * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width - 1, int((x1 - die[0]) * args.scale))
        bottom = max(0, int((y0 - die[1]) * args.scale))
        top = min(height - 1, int((y1 - die[1]) * args.scale))
        for y in range(bottom, top + 1):
            row = pixels[height - 1 - y]
            row[3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    missing = set()
    layers = {"partition": [], "macro": [], "cell": [], "spare": [], "used": []}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if master == "feq_part":
            layers["partition"].append((x, y, x + w, y + h))
        elif master.startswith("fake"):
            layers["macro"].append((x, y, x + w, y + h))
        elif name in used:
            layers["used"].append((x, y, x + w, y + h))
        elif name.startswith(args.prefix):
            layers["spare"].append((x, y, x + w, y + h))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            layers["cell"].append((x, y, x + w, y + h))
    if missing:
        raise SystemExit("no LEF size for %s" % ", ".join(sorted(missing)))
    if len(layers["used"]) != len(used):
        raise SystemExit("%d used spares listed, %d found in the DEF" % (len(used), len(layers["used"])))

    colours = {"partition": PARTITION, "macro": MACRO, "cell": CELL, "spare": SPARE, "used": USED}
    for kind in ("partition", "macro", "cell"):
        for box in layers[kind]:
            fill(*box, colours[kind])
    # Spares are drawn a little larger than they are, so that single cells show.
    grow = 1.2 / args.scale
    for kind in ("spare", "used"):
        for x0, y0, x1, y1 in layers[kind]:
            fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colours[kind])
    fill(die[0], die[1], die[2], die[1] + 1 / args.scale, EDGE)
    fill(die[0], die[3] - 1 / args.scale, die[2], die[3], EDGE)
    fill(die[0], die[1], die[0] + 1 / args.scale, die[3], EDGE)
    fill(die[2] - 1 / args.scale, die[1], die[2], die[3], EDGE)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(args.out, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print("spare map: %d spare cells, %d used, %d x %d pixels" % (
        len(layers["spare"]) + len(layers["used"]), len(layers["used"]), width, height))


if __name__ == "__main__":
    main()
