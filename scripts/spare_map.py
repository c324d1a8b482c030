#!/usr/bin/env python3
"""Draw a top's spare cells over its floorplan, the used ones marked, as a PNG."""
import argparse

from layout_image import Picture, def_components, lef_sizes, placed_size

PARTITION = (214, 222, 235)
MACRO = (150, 150, 150)
CELL = (205, 205, 205)
SPARE = (40, 90, 220)
USED = (220, 30, 30)
EDGE = (0, 0, 0)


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
    picture = Picture(die, args.scale)

    missing = set()
    layers = {"partition": [], "macro": [], "cell": [], "spare": [], "used": []}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = placed_size(sizes, master, orient)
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
            picture.fill(*box, colours[kind])
    # Spares are drawn a little larger than they are, so that single cells show.
    grow = 1.2 / args.scale
    for kind in ("spare", "used"):
        for x0, y0, x1, y1 in layers[kind]:
            picture.fill(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colours[kind])
    picture.outline(*die, EDGE)
    picture.write(args.out)
    print("spare map: %d spare cells, %d used, %d x %d pixels" % (
        len(layers["spare"]) + len(layers["used"]), len(layers["used"]), picture.width, picture.height))


if __name__ == "__main__":
    main()
