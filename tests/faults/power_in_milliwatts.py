# deliberate test bug: the partition's workload power table holds milliwatts
# under its header of watts, so every instance draws a thousand times its power.
import sys
from pathlib import Path

table = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/ir_power/feq_part.tsv")
lines = table.read_text().splitlines()
if lines[0].split("\t")[2:] != ["internal_w", "switching_w", "leakage_w", "total_w"]:
    raise SystemExit(f"{table}: unexpected header {lines[0]}")
rows = [lines[0]]
for line in lines[1:]:
    fields = line.split("\t")
    rows.append("\t".join(fields[:2] + [repr(1e3 * float(value)) for value in fields[2:]]))
table.write_text("\n".join(rows) + "\n")
