# deliberate test bug: every RVT cell of the partition's routed DEF is swapped
# to its SLVT twin, as by an ECO that ignored leakage.
import re
import sys
from pathlib import Path

definition = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_part/14_fill.def")
text = definition.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
cell = re.compile(r"^(\s*-\s+\S+\s+(?!FILLER|TAPCELL|DECAP)\S+_ASAP7_75t_)R(\s)", re.M)
components, count = cell.subn(r"\1SL\2", text[start:end])
if not count:
    raise SystemExit(f"{definition}: no RVT cell")
definition.write_text(text[:start] + components + text[end:])
print(f"{definition}: {count} cells swapped from RVT to SLVT")
