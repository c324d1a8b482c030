# deliberate test bug: a hold buffer stands in for the spine buffer that clocks
# the two north partitions in the top's routed netlist, so their clock arrives late.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_top/14_fill.v")
text = netlist.read_text()
buffer = re.compile(r"^(\s*)\S+(\s+clock_partitions_north\s*\()", re.M)
text, count = buffer.subn(r"\1HB1xp67_ASAP7_75t_R\2", text)
if count != 1:
    raise SystemExit(f"{netlist}: {count} instances named clock_partitions_north")
netlist.write_text(text)
