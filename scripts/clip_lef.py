import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", help="LEF abstract of one macro")
parser.add_argument("out", help="the same abstract with every shape inside SIZE")
arguments = parser.parse_args()

NUMBER = r"(-?\d+(?:\.\d+)?)"
SIZE = re.compile(rf"^\s*SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;\s*$")
RECT = re.compile(rf"^(\s*RECT\s+(?:MASK\s+\d+\s+)?){NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s*;\s*)$")


def text(value):
    return format(value.normalize(), "f")


def fail(number, reason):
    sys.exit(f"{arguments.source} line {number}: {reason}")


size = None
out = []
clipped = 0
for number, line in enumerate(Path(arguments.source).read_text().splitlines(), 1):
    keyword = (line.split() or [""])[0]
    if keyword == "SIZE":
        match = SIZE.match(line)
        if not match:
            fail(number, f"cannot read {line.strip()}")
        size = (Decimal(match.group(1)), Decimal(match.group(2)))
    elif keyword == "ORIGIN" and line.split()[1:3] != ["0", "0"]:
        fail(number, "an ORIGIN other than 0 0 is not handled")
    elif keyword in ("POLYGON", "VIA"):
        fail(number, f"{keyword} is not clipped by this script")
    elif keyword == "RECT":
        match = RECT.match(line)
        if not match or size is None:
            fail(number, f"cannot read {line.strip()}")
        x1, x2 = sorted(Decimal(match.group(index)) for index in (2, 4))
        y1, y2 = sorted(Decimal(match.group(index)) for index in (3, 5))
        inside = (max(x1, Decimal(0)), max(y1, Decimal(0)), min(x2, size[0]), min(y2, size[1]))
        # A shape wholly outside would leave its port or layer empty; it
        # points to a wrong abstract rather than one to be trimmed.
        if inside[0] >= inside[2] or inside[1] >= inside[3]:
            fail(number, f"{line.strip()} lies wholly outside SIZE")
        if inside != (x1, y1, x2, y2):
            clipped += 1
            line = match.group(1) + " ".join(text(value) for value in inside) + match.group(6)
    out.append(line)

if size is None:
    sys.exit(f"{arguments.source} has no SIZE")
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text("\n".join(out) + "\n")
print(f"clip_lef: {clipped} shapes of {arguments.source} clipped to SIZE {text(size[0])} BY {text(size[1])} "
      f"in {arguments.out}")
