import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--ports", required=True, help="the get_ports pattern whose maximum input delays move")
parser.add_argument("--picoseconds", type=float, required=True)
arguments = parser.parse_args()

# Only delays given as numbers move; a delay held in a variable is left as it is.
pattern = re.compile(r"^(set_input_delay .*-max )([0-9.]+)( \[get_ports \{" + re.escape(arguments.ports) + r"\}\].*)$")
lines = Path(arguments.source).read_text().splitlines()
moved = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        delay = float(match.group(2)) + arguments.picoseconds
        lines[index] = f"{match.group(1)}{delay:g}{match.group(3)}"
        moved += 1
if not moved:
    raise SystemExit(f"{arguments.source}: no numeric maximum input delay on {arguments.ports}")
Path(arguments.destination).write_text("\n".join(lines) + "\n")
print(f"{moved} input delays on {arguments.ports} moved by {arguments.picoseconds:g} ps")
