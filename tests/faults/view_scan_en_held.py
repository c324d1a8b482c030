# deliberate test bug: the partition's shift view constraints hold scan_en at 1
# again, so its shift views are written without scan_en arcs, and the routed
# side of the view check has none to compare either.
import sys
from pathlib import Path

sdc = Path(sys.argv[1] if len(sys.argv) > 1 else "build/feq_part_lp/views/feq_part_shift_views.sdc")
text = sdc.read_text()
if "set_case_analysis" in text or "\n# MODE\n" not in text:
    raise SystemExit(f"{sdc}: not a shift constraint file with scan_en free")
sdc.write_text(text.replace("\n# MODE\n", "\n# MODE\nset_case_analysis 1 [get_ports scan_en]\n", 1))
