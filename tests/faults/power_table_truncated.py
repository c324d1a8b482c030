# deliberate test bug: the partition's peak-window power table lost its last
# thousandth of rows, as when a copy stops short, so the breakdown misses their
# power.
import sys
from pathlib import Path

table = Path(sys.argv[1] if len(sys.argv) > 1 else "build/lp_power/fault/instances.tsv")
lines = table.read_text().splitlines()
if lines[0].split("\t")[:2] != ["instance", "cell"]:
    raise SystemExit(f"{table}: unexpected header {lines[0]}")
kept = lines[:len(lines) - len(lines) // 1000]
table.write_text("\n".join(kept) + "\n")
print(f"{table}: {len(lines) - len(kept)} of {len(lines) - 1} rows removed")
