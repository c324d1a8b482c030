import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lefs", nargs="+", help="LEF abstracts, one macro each")
parser.add_argument("--items", required=True)
arguments = parser.parse_args()

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
items = []

for lef in arguments.lefs:
    path = Path(lef)
    if not path.exists():
        items.append(f"FAIL lef {lef}: missing")
        continue
    macro = None
    size = None
    layer = None
    shapes = 0
    outside = []
    problems = []
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).replace(";", " ; ").split()
    position = 0
    while position < len(tokens):
        keyword = tokens[position]
        position += 1
        if keyword == "MACRO":
            if macro is not None:
                problems.append(f"a second macro {tokens[position]}")
            macro = tokens[position]
            continue
        if keyword not in ("SIZE", "ORIGIN", "LAYER", "RECT", "POLYGON", "VIA"):
            continue
        end = tokens.index(";", position) if ";" in tokens[position:] else len(tokens)
        words = tokens[position:end]
        position = end + 1
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY" or not all(NUMBER.match(word) for word in (words[0], words[2])):
                problems.append(f"cannot read SIZE {' '.join(words)}")
                continue
            size = (float(words[0]), float(words[2]))
        elif keyword == "ORIGIN" and words != ["0", "0"]:
            problems.append(f"ORIGIN {' '.join(words)} is not handled")
        elif keyword == "LAYER":
            layer = words[0] if words else None
        elif keyword == "VIA":
            problems.append(f"a VIA on {layer}, whose extent this check cannot see")
        elif keyword in ("RECT", "POLYGON"):
            values = words[2:] if words[:1] == ["MASK"] else words
            if not values or len(values) % 2 or not all(NUMBER.match(value) for value in values):
                problems.append(f"cannot read {keyword} {' '.join(words)}")
                continue
            if size is None:
                problems.append(f"{keyword} before SIZE")
                continue
            points = [(float(x), float(y)) for x, y in zip(values[0::2], values[1::2])]
            shapes += 1
            beyond = max(max(-x, x - size[0], -y, y - size[1]) for x, y in points)
            if beyond > 1e-9:
                outside.append((beyond, layer, " ".join(values)))
    if macro is None or size is None:
        problems.append("no MACRO with a SIZE")
    name = f"lef {macro or lef}"
    for problem in problems:
        items.append(f"FAIL {name}: {problem}")
    if problems:
        continue
    if outside:
        beyond, layer, values = max(outside)
        items.append(f"FAIL {name}: {len(outside)} of {shapes} shapes reach outside SIZE {size[0]:g} BY {size[1]:g}, "
                     f"up to {1e3 * beyond:.0f} nm ({layer} {values}) in {lef}")
    else:
        items.append(f"PASS {name}: all {shapes} shapes inside SIZE {size[0]:g} BY {size[1]:g} in {lef}")

Path(arguments.items).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.items).write_text("\n".join(items) + "\n")
print("\n".join(items))
sys.exit(1 if any(item.startswith("FAIL") for item in items) else 0)
