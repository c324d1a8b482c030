# deliberate test bug: the partition's reset register loses its scan enable in
# the routed netlist, so in shift it takes its D input and cuts its chain.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_part/14_fill.v")
text = netlist.read_text()
flop = re.compile(r"(\\reset_n\$_DFF_P_\s+\([^;]*?\.SE\()[^)]*(\))")
text, count = flop.subn(r"\g<1>1'b0\g<2>", text)
if count != 1:
    raise SystemExit(f"{netlist}: {count} reset_n registers with a scan enable")
netlist.write_text(text)
